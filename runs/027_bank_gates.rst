027: clock gates in front of the SRAM banks, placed by their enables
======================================================================

First layout of the bank gates (the specification's section on power): each
bank's clock through a ``clock_gate`` at every write edge and at the reads
that a hit can use, the level registers still clocked in every cycle. The
gates stood where global placement put them, beside the store's enable logic
in the strip, and the ladder's taps were chosen for the SRAMs' clock pins
through the gates, as for SRAMs without gates.

The tree could not reach the SRAMs in time. At CTS, with placement parasitics
at SS, the gates' clock inputs switched at 193 to 199 ps and their outputs at
404 to 456 ps: an ``ICGx1`` drove 45 to 95 um of wire to the SRAM's clock pin at
the macro's corner and took 205 to 260 ps. The SRAMs then lagged the registers
by 132 to 173 ps instead of leading them by 40 ps::

    row         tile_pin    target  regs_min regs_mean  regs_max         gated sram_lead
    u_tile1        175.8     323.2     319.6     320.9     321.9             -    -157.7
    u_tile4        175.9     323.5     319.9     326.2     327.7   316.3-341.9    -169.8

and the SRAMs' 50 ps input hold at that lag took 9,896 hold buffers after the
tree and 15,554 after global routing, against 2,257 and 3,812 in run 026. The
run was stopped there.

Fix: before the tree is built, each bank's gate is moved beside its SRAM's
clock pin (1.5 um west of it, clear of the halo and the pin keep-out) and
sized to ``ICGx2`` (``SRAM_GATE_CELL``), and the ladder's tap reaches it from
the strip. With that, the SRAMs led the registers by 8 to 35 ps at CTS and the
hold buffers on the SRAM inputs were 2,521 after the tree and 4,112 after
global routing (run 028).
