038: a request held over a register-port reset
==============================================

A request that ``reg_req`` held at a ``reg_clk`` edge while ``reg_rst_n`` was
low could be taken after the reset and its acknowledge could answer the next
access. Releases 1.0 to 3.0 have the same register port and all carry the
fault.

Failing case
------------

``HOLDOFF`` of channel 0 (0x8005) written with 0x1234, then a read of ``ID``
(0x9000) raised after ``reg_clk`` edge e0, ``reg_rst_n`` low at e1 to e4,
``reg_req`` still high at e5 to e7 and low at e8 and e9, and a read of 0x8005
raised after e9. The port answered at e10 with ``reg_rdata`` 0x54524702, the
``ID``, and never performed the read of 0x8005.

Cause
-----

The port's ``stale`` flag was set only when its own ``request`` or
``reg_ack`` was up during the reset. A request that the port had not yet
sampled when ``reg_rst_n`` fell, or that rose during the reset, was taken two
edges after the reset, when the synchronized port reset rose. Its access then
completed while ``reg_req`` belonged to the next access, and ``finish``
raised ``reg_ack`` with the lost access's data whether or not ``reg_req``
still belonged to it.

Fix
---

The flag now compares ``reg_req`` at the last three edges with the
synchronized port reset, which is low at an edge when ``reg_rst_n`` was low
two edges before or has fallen since. Every request held at an edge of the
reset is stale until ``reg_req`` falls, and a request raised in the first
cycle after the reset, low at the reset's last edge, stays fresh. An access
whose ``reg_req`` falls before its acknowledge ends without ``reg_ack``
(``withdrawn``). Two flops of ``reg_req`` and the ``withdrawn`` flop are new,
all in the ``reg_clk`` domain.

Test
----

The locked bench stays as it is, so the test is an extra bench of the top,
``reg_port_reset_tb``, in the top's sign-off configuration, where the
coverage and mutant checks run it. Each run resets both domains, reads
``ID`` and ``HOLDOFF``, and then goes through its cases, each after a write of
``HOLDOFF`` with a value of its own. A monitor fails the run if ``reg_ack``
rises between the fall of ``reg_rst_n`` (or the withdrawal) and the next
request, and every served access must be acknowledged within 60 cycles with
its own data.

.. list-table::
   :header-rows: 1
   :widths: 16 50 17 17

   * - run
     - cases
     - before the fix
     - after it
   * - ``held``
     - an ``ID`` read held 0 to 8 edges after the reset, then a read of
       0x8005
     - fails at 3 to 8 edges
     - passes
   * - ``held_write``
     - the same with a write of 0x8005 and its read-back after it
     - fails at 3 to 8 edges
     - passes
   * - ``during``
     - a write raised inside the reset and held 1 to 8 edges past it
     - fails at 3, 5 and 8
     - passes
   * - ``taken``
     - a write that the port took, or acknowledged, before the reset
     - passes
     - passes
   * - ``first``
     - a read, or a write and its read-back, raised in the first
       ``reg_clk`` cycle after the reset
     - passes
     - passes
   * - ``withdrawn``
     - a write withdrawn 0 to 7 edges after it rose, with no reset, then a
       read of 0x8005
     - fails at 1 and 2
     - passes

Lines from the runs before the fix, in Verilator (the four-state simulator
printed the same)::

    BENCH FAIL at 1133.301 ns, held 3, read: read of 0x8005 acknowledged with reg_rdata 0x54524702, expected 0x00001234
    BENCH FAIL at 1373.301 ns, held 3, write: write of 0x8005 acknowledged with reg_rdata 0x54524702, expected 0x00000000
    BENCH FAIL at 1193.301 ns, during 5: read of 0x8005 acknowledged with reg_rdata 0x0000c0d5, expected 0x00003315
    BENCH FAIL at 553.301 ns, withdrawn 1: read of 0x8005 acknowledged with reg_rdata 0x00000000, expected 0x0000b711

With the extra bench in the configuration, the mutant check of the top's RTL
caught 30 of 30 and 18 of 20, with the same two survivors as before (gate
enables stuck open in ``u_store1`` and ``u_refine2``), and coverage passed
(CI of 0a29754, held to 7 cores while layouts ran on the others).

What was not run
----------------

The extra bench does not count at a release, so the release bars rest on the
locked bench, which has no case of a request held over ``reg_rst_n``.
