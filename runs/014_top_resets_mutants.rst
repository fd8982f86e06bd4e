014: top resets, a surviving mutant and run times
=================================================

The reset test of the top now cuts a register access with each reset alone, at
every phase of the four-phase handshake: as ``reg_req`` rises, while the
request crosses to the core and the core performs it, while the core's
acknowledge crosses back to ``reg_clk``, with ``reg_ack`` high and ``reg_req``
held, and as ``reg_req`` and ``reg_ack`` fall. The cut lands at steps of
3.1 ns from the rise of ``reg_req`` (``reg_ack`` follows after 45 ns at
10 ns ``reg_clk``), and core resets alternate between 4 to 8 cycles and 30 to
60 cycles. Every cut is followed by an access in the first ``reg_clk`` cycle
after the reset ends. Each write that a cut leaves open is settled by a later
write and read of the same register, or by a read that must return either the
old or the cut value, so that an access done twice, done half or answered by
a stale acknowledge shows. Each reset made 25 cuts: 2 as ``reg_req`` rose, 6
while the request crossed or the core performed it, 7 in the acknowledge
crossing, 2 as ``reg_ack`` rose, 4 with ``reg_ack`` high and 4 as ``reg_req``
fell. The interface description now states the outcome of each case under
Requests on one resource.

Two cases failed, both in the register port. With a port reset, a master that
held ``reg_req`` high through the reset had its request taken again once the
reset ended, since the port's take condition looked only at its request flop
and ``reg_ack``, both cleared by the reset. A write that had reached the core
was then performed twice::

    BENCH FAIL at 21288.301 ns: reg_ack rose with no request

The port now keeps one flop that is set at its reset when it had taken or
acknowledged the request, and cleared once ``reg_req`` is low, and it takes no
request while the flop is set. With a short core reset in the acknowledge
crossing, ``reg_clk`` had sampled the core's acknowledge, so ``reg_ack`` rose,
but the port withdraws its request only two ``reg_clk`` cycles after that. A
core reset of 5 cycles ends sooner, and the core, whose acknowledge flop the
reset had cleared, took the request level again and wrote the register a
second time on the reset configuration::

    BENCH FAIL at 26153.301 ns: read 0x8034: reg_rdata 0x00002d92, model 0x00000000

The repeat also leaves a late acknowledge that the next access could take as
its own. The core side now holds off requests for 31 cycles after its reset.
The port has withdrawn such a request 22 ns after the reset at the latest, and
the core sees that 3 cycles later, while the earliest access after a reset of
4 cycles now starts 38 cycles (34 ns) after it. Both failing cases stay in the
test, and each fails again with its half of the fix taken out. The model now
serves a pending access 31 cycles after a core reset, and keeps the result of
an access performed before the reset, whose acknowledge may still reach
``reg_ack`` in the first three ``reg_clk`` cycles of the reset.

The surviving control mutant of run 008 (``rtl/trig_qualifier.v:112``, the
update of ``width_b[7:0]`` in tile 6 stuck on) needs gap cycles while a width of
level B is counted. A first test sent runts of both signs on every tile with a
gap before about a third of the words, chosen at random. It failed a copy of
the mutant made by hand in the simulator, but the sign-off's own simulator drew
other gaps, and the first sign-off run of this work left the mutant alive::

    PASS  mutants      2 of 2 items passed, 1514 s
        note: survivor 1 (all): rtl/last_mark_prefix.v:40: u_tile5.u_levels.u_prefix_a.level_value[9] stuck at 1 ...
        note: survivor 97 (control): rtl/trig_qualifier.v:112: u_tile6.u_levels.decision_valid[0] stuck at 1 ...

Each runt now straddles a word boundary, with one or two gap cycles at every
boundary, so that every runt of two samples or more is counted across a gap.
Survivor 1 had been caught before by the random words of the hit run, which
moved when that run took the faster ``reg_clk``. It gives the state before
sample 6 as high when a word decides low in its first two samples and nothing
in samples 2 to 5. Words that decide low in their first one or two samples,
stay undecided and rise at a sample from 2 to 7, on both bands of every
channel, now check that state directly. Both mutants, taken from the sign-off's
mutated netlist, fail the hit run::

    BENCH FAIL at 4218.888 ns: channel 2: trig_valid 0, model 1 (time 0x000000003ff8)
    BENCH FAIL at 11789.088 ns: channel 3: trig_valid 1, model 0 (time 0x000000000000)

The runs were shortened where they only waited. The register, hit, refine and
first random runs spent most of their time in register writes and now take
``reg_clk`` at 1.25 or 2.5 ns, while the workload, the second random run and
the reset run keep the specified 10 ns. The workload streams 8,000 cycles at
full rate instead of 12,000, and the idle traffic of the reset test is halved.
Times are those of the sign-off command's bench check, before on the bench as
it stood at the start of this run and after on the new one, with the simulated
time of each run.

.. list-table::
   :header-rows: 1

   * - run
     - before
     - after
   * - workload
     - 4.9 s, 22 us
     - 2.9 s, 18 us
   * - random, seed 1
     - 5.1 s, 21 us
     - 2.2 s, 12 us
   * - random, seed 2
     - 2.4 s, 9 us
     - 1.4 s, 9 us
   * - registers
     - 17.7 s, 84 us
     - 11.3 s, 66 us
   * - resets
     - 4.6 s, 19 us
     - 5.4 s, 30 us
   * - hits
     - 3.8 s, 17 us
     - 3.1 s, 12 us
   * - refine
     - 4.2 s, 19 us
     - 1.8 s, 10 us
   * - all runs
     - 43 s
     - 28 s

Wall times move by a third with the load of the machine, while the simulated
times are fixed. In the first sign-off run of this work, on a busier machine,
the runs took 36 s, 17.5 s of it in the register run. The register run gained
least. Its time goes to about 2,500 accesses, each bounded by the configuration
bus round trip of the core, and a faster ``reg_clk`` adds events for every
cycle it saves.

The final sign-off run of bench, coverage and mutants, at commit 8798ac0,
passed all three checks in 1,466 s (bench 366 s, coverage 392 s)::

    PASS  bench        11 of 11 items passed, 366 s
    PASS  coverage     3 of 3 items passed, 392 s
    PASS  mutants      2 of 2 items passed, 1466 s
        note: survivor 21 (all): rtl/trig_qualifier.v:273: u_tile4.u_qualifier.negative_seen[3] inverted as the condition of 'negative_seen[k-1] ? negative_last[k-1] : runt_negative', in the logic of u_tile4.u_qualifier.negative_before

.. list-table::
   :header-rows: 1

   * - sign-off run
     - all mutants
     - control mutants
     - mutant time
     - bench time
   * - run 008, after its tests
     - 30 of 30
     - 19 of 20
     - 935 s
     -
   * - first run of this work
     - 29 of 30
     - 19 of 20
     - 1,514 s
     - 36 s
   * - final run of this work
     - 29 of 30
     - 20 of 20
     - 1,466 s
     - 28 s

Mutant 97 is now caught by the hit run. The new survivor had been caught in
the first run of this work by the random gaps of the hit run, and the
deterministic gaps do not reach it. It gives the negative runt flag before
sample 4 of tile 4 from the wrong source, which shows only when a negative runt
of a qualifying width ends exactly at sample 4. With channel 2's limit of 9 and
its width mode at or above, the aligned runts end at sample 4 only for widths 7
and 8, which do not qualify. A runt of qualifying width ending at each sample
of a word, on every channel, is the test that would catch it. It was not added,
because it would have needed another mutant run. The draw put two mutants on
the new port logic, the held-request flop ignored and the 31-cycle wait skipped,
and both were caught, the first by the reset run and the second by the refine
run, where a request reached the core before the model's wait had ended.

Left open: the register port changed, so the top's synthesis, layout and the
checks that follow them must be run again. The specification's sentence that
no access is acknowledged while the core is in reset needs the exception for an
acknowledge already sampled, which the interface description now gives. The
31-cycle wait holds for ``reg_clk`` at 100 MHz or faster. A request held high
through a port reset that the port had not yet taken is served once after the
reset by design, and no cut covers it. The phase of each cut is judged from
the port timing, not from the port's state, and the gate-level runs were not
repeated here. The power figure on the workload will move with its shorter
stream.
