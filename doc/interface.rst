Trigger block interface
=======================

This is what is seen at the ports and registers of ``trig_top`` and
``trig_tile``. Behaviour behind the registers is given in the specification
(doc/specification.rst).

Block ports
-----------

Every port is driven by a ``BUFx4_ASAP7_75t_L`` and loaded with 5 fF. Budgets
are input and output delays in ``func`` against the mean clock arrival at the
block's registers. In ``shift`` every port has 3 ns in and out.

.. list-table::
   :header-rows: 1
   :widths: 16 6 8 10 30 10 20

   * - port
     - dir
     - width
     - clock
     - edge
     - budget
     - function
   * - ``clk``
     - in
     - 1
     -
     - east, middle
     -
     - core clock, 1.25 GHz
   * - ``rst_n``
     - in
     - 1
     - async
     - lower east
     -
     - core reset, active low
   * - ``time_clear``
     - in
     - 1
     - ``clk``
     - lower east
     - 400 ps
     - marks cycle 0 of the timestamps
   * - ``band_valid``
     - in
     - 8
     - ``clk``
     - west, bit ``t`` at tile ``t``
     - 320 ps
     - band ``t`` carries samples this cycle
   * - ``band_data``
     - in
     - 512
     - ``clk``
     - west, bits ``64t+63:64t`` at tile ``t``
     - 320 ps
     - eight samples of band ``t``
   * - ``recon_valid``
     - in
     - 4
     - ``clk``
     - upper east
     - 360 ps
     - reconstruction of channel ``c`` is valid
   * - ``recon_data``
     - in
     - 1024
     - ``clk``
     - upper east, channel 3 northmost
     - 360 ps
     - 32 full-rate samples of channel ``c`` in bits ``256c+255:256c``
   * - ``trig_valid``
     - out
     - 4
     - ``clk``
     - lower east
     - 400 ps
     - trigger of channel ``c``
   * - ``trig_time``
     - out
     - 192
     - ``clk``
     - lower east
     - 400 ps
     - timestamp of channel ``c`` in bits ``48c+47:48c``
   * - ``reg_clk``
     - in
     - 1
     -
     - lower east
     -
     - register port clock, 100 MHz, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - lower east
     -
     - register port reset, active low
   * - ``reg_req``, ``reg_write``
     - in
     - 1, 1
     - ``reg_clk``
     - lower east
     - 4.5 ns
     - request and write flag
   * - ``reg_addr``, ``reg_wdata``
     - in
     - 16, 32
     - ``reg_clk``
     - lower east
     - 4.5 ns
     - word address and write data
   * - ``reg_ack``, ``reg_rdata``
     - out
     - 1, 32
     - ``reg_clk``
     - lower east
     - 4.5 ns
     - acknowledge and read data
   * - ``scan_en``
     - in
     - 1
     -
     - lower east
     -
     - scan shift enable, low in ``func``
   * - ``scan_in``, ``scan_out``
     - in, out
     - one a chain
     - shift clocks
     - tile chains west at their tile, top chains lower east
     - 3 ns in ``shift``
     - scan chains

``scan_in`` and ``scan_out`` bits ``TILE_CHAINS*t`` to ``TILE_CHAINS*t+TILE_CHAINS-1``
belong to tile ``t``. The next ``CORE_CHAINS`` bits are the top's ``clk``
chains and the last bit is its ``reg_clk`` chain.

In ``func`` the scan ports have the budget of their edge: 320 ps for the
tile chains on the west edge, 400 ps for the top's ``clk`` chains and 4.5 ns
for its ``reg_clk`` chain on the lower east edge.

Tile ports
----------

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 14 50

   * - port
     - dir
     - width
     - edge
     - function
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - east, middle
     - clock and synchronous reset, active low
   * - ``band_valid``, ``band_data``
     - in
     - 1, 64
     - west
     - samples
   * - ``hit_valid``
     - out
     - 8
     - east
     - bit ``2m`` rising, ``2m+1`` falling, for machine ``m`` (0 edge,
       1 window, 2 glitch, 3 runt)
   * - ``hit_index``
     - out
     - 24
     - east
     - bits ``3b+2:3b`` give the sample of the first hit of ``hit_valid`` bit
       ``b``
   * - ``cfg_req``, ``cfg_write``
     - in
     - 1, 1
     - east
     - request pulse and write flag
   * - ``cfg_addr``, ``cfg_wdata``
     - in
     - 8, 32
     - east
     - register address and write data
   * - ``cfg_rvalid``, ``cfg_rdata``
     - out
     - 1, 32
     - east
     - response pulse, 3 cycles after the request, and read data
   * - ``scan_en``
     - in
     - 1
     - east
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - ``SCAN_CHAINS``
     - west
     - scan chains, outputs tied low in the RTL

Address map
-----------

``reg_addr`` is a word address. Bits 15:12 select the target.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - ``reg_addr[15:12]``
     - target
   * - 0 to 7
     - tile ``t = reg_addr[15:12]``, register ``reg_addr[7:0]``; an address
       with any of bits 11:8 set selects no register
   * - 8
     - channel ``c = reg_addr[5:4]``, register ``reg_addr[3:0]``; an address
       with any of bits 11:6 set selects no register
   * - 9
     - block registers, ``reg_addr[3:0]``; an address with any of bits
       11:4 set selects no register
   * - 10 to 15
     - none

An address that selects no register reads zero, and a write to it is
acknowledged and has no effect. Every access is acknowledged.

Tile registers
--------------

All fields are zero after reset. Unused bits read zero.

.. list-table::
   :header-rows: 1
   :widths: 14 14 10 62

   * - address
     - name
     - access
     - fields
   * - 0x00
     - ``CTRL``
     - rw
     - bit 0 enable
   * - 0x01
     - ``SCALE``
     - rw
     - bits 2:0 right shift ``r``
   * - 0x02
     - ``LEVEL_A``
     - rw
     - bits 7:0 upper threshold ``U_A``, bits 15:8 lower threshold ``D_A``,
       both signed
   * - 0x03
     - ``LEVEL_B``
     - rw
     - bits 7:0 ``U_B``, bits 15:8 ``D_B``
   * - 0x04
     - ``MODE``
     - rw
     - bit 0 glitch width mode, bit 1 runt width mode (0: width below the limit,
       1: width at or above it)
   * - 0x05
     - ``GLITCH_LIMIT``
     - rw
     - bits 15:0
   * - 0x06
     - ``RUNT_LIMIT``
     - rw
     - bits 15:0
   * - 0x07
     - ``INFO``
     - ro
     - bits 3:0 ``TAPS``
   * - 0x40 + 8p + k
     - ``COEF[p][k]``
     - rw
     - coefficient of phase ``p`` (0 to 7) and tap ``k``: bits 4:0 term 0,
       9:5 term 1, 14:10 term 2; each term is ``{enable, sign, shift[2:0]}``
       from its high bit down. Taps ``k >= TAPS`` read zero and ignore writes.

Other tile addresses read zero and ignore writes.

Channel registers
-----------------

.. list-table::
   :header-rows: 1
   :widths: 14 14 10 62

   * - ``reg_addr[3:0]``
     - name
     - access
     - fields
   * - 0
     - ``ARM``
     - rw
     - bit 0 arm
   * - 1
     - ``SELECT``
     - rw
     - bits 1:0 machine whose low-band hits trigger
   * - 2
     - ``DELAY``
     - rw
     - bits 7:0 programmed delay ``D``; below 2 acts as 2, above 128 as 128,
       read back as written
   * - 3
     - ``OFFSET``
     - rw
     - bits 4:0 refine offset ``o``; above 28 acts as 28, read back as written
   * - 4
     - ``REFINE``
     - rw
     - bits 7:0 rising refine level ``LR``, bits 15:8 falling refine level
       ``LF``, both signed
   * - 5
     - ``HOLDOFF``
     - rw
     - bits 15:0 holdoff ``H``, the number of cycles after a trigger in which
       the channel issues none; 0 turns the holdoff off

All fields are zero after reset. Other channel addresses read zero.

Block registers
---------------

.. list-table::
   :header-rows: 1
   :widths: 14 14 10 62

   * - ``reg_addr[3:0]``
     - name
     - access
     - fields
   * - 0
     - ``ID``
     - ro
     - 0x5452_4702 (0x5452_4701 in release 1.0)

Register port transfer
----------------------

.. code-block:: text

   reg_req    ___/‾‾‾‾‾‾‾‾‾‾‾‾‾‾‾‾‾‾\_________________
   reg_addr   ===X  stable            X=================
   reg_ack    ____________________/‾‾‾‾‾‾‾‾\__________
   reg_rdata  ====================X valid  X==========

``reg_req`` may rise only while ``reg_ack`` is low. ``reg_addr``,
``reg_write`` and ``reg_wdata`` are held while ``reg_req`` is high.
``reg_rdata`` holds the read data from the rise of ``reg_ack`` until
``reg_req`` falls, and is zero after a write and outside an access. A transfer
takes about 6 ``reg_clk`` cycles plus the configuration bus round trip.

Requests on one resource
------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - a write and then a read of the same register
     - the read returns the written value, since accesses are done one at a
       time in the order of their handshakes
   * - a write to a writable register of an enabled tile, or to a channel
       while it is armed
     - the write takes effect within 8 core cycles after it reaches the
       register; a tile's hits are then not defined until it is disabled and
       enabled again, and a channel's triggers are not defined in those 8
       cycles. The triggers after them follow the holdoffs of the triggers
       that issued, as the specification's Holdoff section states
   * - a request while ``rst_n`` is asserted, or one that ``rst_n`` meets
       on its way to the core or while the core performs it
     - not acknowledged during the reset, and performed once after the core
       leaves reset, on the reset configuration, and then acknowledged
   * - ``rst_n`` asserted while the core's acknowledge crosses back to
       ``reg_clk``
     - if ``reg_clk`` has sampled the acknowledge, ``reg_ack`` rises within
       three ``reg_clk`` cycles of the reset, even while the core is still in
       reset, and the access is not repeated, so a write is
       undone by the reset. Otherwise the access is performed once after the
       reset, as above.
   * - ``rst_n`` asserted after ``reg_ack`` has risen
     - ``reg_ack`` stays high until ``reg_req`` falls and the access is not
       repeated
   * - a request pending when ``rst_n`` ends
     - served after the first 31 core cycles out of reset, the time in which
       the port withdraws a request whose acknowledge it took before the reset
   * - ``reg_req`` falls before ``reg_ack`` rises
     - the access is withdrawn. It is performed once if the port had sampled
       the request and not at all otherwise, and ``reg_ack`` is not raised
       for it. The next request is taken once the core's acknowledge of a
       performed access has fallen.
   * - ``reg_rst_n`` asserted during an access, at any phase of the handshake
     - the access is lost. ``reg_ack`` falls or stays low and is not raised
       for it, and a write takes effect once if its request reached the core
       and not at all otherwise. It is never repeated.
   * - ``reg_req`` still high when ``reg_rst_n`` ends
     - a request that ``reg_req`` held at any ``reg_clk`` edge of the reset is
       not taken after it, whether or not the port had taken it, and the port
       waits until ``reg_req`` has been low for a cycle
   * - a request in the first ``reg_clk`` cycle after ``reg_rst_n`` ends
     - sampled in that cycle and served normally
   * - an access in the first core cycle after ``rst_n`` ends
     - served once, after the first 31 core cycles out of reset, as a
       pending request
   * - ``time_clear`` and a trigger in the same cycle
     - samples that entered before the clear keep their old cycle numbers;
       band samples entering in the cycle of ``time_clear`` are cycle 0
   * - a write of ``HOLDOFF`` while a holdoff runs
     - the holdoff that runs keeps the value it started with and ends as it
       would have. The written value applies to the triggers that issue after
       the write has taken effect. Triggers in the 8 core cycles after the
       write reaches the core are not defined, except that none issues while
       the running holdoff lasts, and the triggers after them follow the
       specification's Holdoff section.
   * - a write of 0 to ``ARM`` while a holdoff runs
     - the channel issues no trigger after ``reg_ack`` rises for the write,
       and its holdoff is cleared once the write has taken effect. An arming
       write that follows starts the channel with no holdoff, with its
       triggers not defined in the arming window.
   * - ``time_clear`` while a holdoff runs
     - the holdoff runs on unchanged, and the triggers after it carry the new
       cycle numbers
   * - a trigger that falls in a holdoff
     - dropped, with ``trig_valid`` low and ``trig_time`` zero; it does not
       extend the holdoff
   * - hits of both directions pass in one cycle
     - the lower sample index triggers, rising on a tie
