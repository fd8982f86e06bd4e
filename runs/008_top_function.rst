008: top bench, coverage and mutants
====================================

The top's bench passed its seven runs in the sign-off command's bench check
and reported 64 band samples and 128 reconstruction samples a cycle and a
trigger latency of 13 cycles. Coverage passed. The mutant check caught 23 of
30 mutants (85% needed) and 18 of 20 in control logic, in 1,430 s::

    survivor 0 (all): rtl/tile_config.v:119: u_tile6.u_config.phase[3].tap[4].selected inverted
    survivor 19 (all): rtl/tile_config.v:55: 'write & misc_page' stuck at 1 ...
    survivor 3 (all): rtl/carry_save_level.v:16: ... u_tile0.u_filter.phase[3] ...

Most survivors sit in the tiles' configuration gates, because the top's bench
read every register after reset but wrote only a cross-section. The others sit
in single phases of one tile's filter, where an error of one LSB does not reach
a trigger. The tile's own bench catches all of these kinds at its level (30 of
30 after run 006). The answer is a better top test that writes every register
with a value of its own and reads them all back, and a filter case at LSB
resolution on every tile.

After that change the mutant check, on the same draw, caught 30 of 30 and 19
of 20 in control logic (935 s). The one survivor left is a control mutant in
tile 6 (``rtl/trig_qualifier.v:112``, the update condition of ``width_b``
stuck at 1), which would need sample gaps on that tile while runt widths are
measured; it is within the bar of 14 of 20 and is listed here as a known
weakness of the top's bench.

.. list-table::
   :header-rows: 1

   * - bench
     - all mutants
     - control mutants
     - time
   * - before
     - 23 of 30
     - 18 of 20
     - 1,430 s
   * - after
     - 30 of 30
     - 19 of 20
     - 935 s
