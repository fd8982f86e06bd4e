031: the die held at release 1.2's width
=========================================

The top's floorplan sizes its logic strip for 52% utilization of the free
area, and the die width follows from the strip. Release 1.2's die came from
release 1.0's cells, since its ECO kept release 1.0's outline. Laid out anew,
the top has the holdoff's cells too (15,570 synthesized cells against
14,961), and every layout from run 026 to run 030 came out 198.126 um wide
instead of 197.694 um::

    top floorplan: 6518.8 um2 free, utilization 51.7% with taps
    top floorplan: strip 14.148 um and port column 3.024 um over 379.620 um at 52%, die 198.126 x 379.620 um

That is 75,212.6 um2 against the 75,100 um2 goal, and it moves every east pin
by 0.432 um. The sign-off run that recorded run 030's figures showed it
(``die_area_um2`` 75,212.6). ``TOP_DIE_WIDTH`` now holds release 1.2's width,
and the utilization at the floorplan follows from it::

    top floorplan: 6354.8 um2 free, utilization 53.3% with taps
    top floorplan: strip 13.716 um and port column 3.024 um over 379.620 um at 52%, die 197.694 x 379.620 um

53.3% is inside the specification's 52% and its 2 points. The power, timing
and port-register figures of runs 026 to 030 are of the wider die. The
release's layout has the released die.

The same run recorded the top's ``power_mw`` as 70.04 mW: the tile's run
beside it had been a partial one (``--only``), and the power check then
counted the tiles at nothing, where run 028, beside release 1.2's whole tile
run, had counted each at its run's 8.606 mW. The figures of the release are
recorded beside a whole run of the tile.
