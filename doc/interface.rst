================================
Wharfe-NSQ ports and registers
================================

This note gives what is seen at the ports of ``nsq_top`` and ``nsq_tile`` and at the registers,
with the outcome wherever two requests can meet on one address or resource. Cycle numbers are
rising edges of the named clock. Data formats, the block schedule, the settings rule and the
reset derivations are in *Wharfe-NSQ specification*.

Top level
=========

.. list-table:: Ports of ``nsq_top``
   :header-rows: 1
   :widths: 16 6 7 10 61

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk_core``
     - in
     - 1
     -
     - 888.8 ps in func mode, 10 ns in shift mode
   * - ``clk_cfg``
     - in
     - 1
     -
     - 5 ns in func mode, asynchronous to ``clk_core``, 10 ns in shift mode
   * - ``rst_core_n``
     - in
     - 1
     - async
     - Core reset, active low, at least 32 ``clk_core`` cycles
   * - ``rst_cfg_n``
     - in
     - 1
     - async
     - Register-port reset, active low, at least 8 ``clk_cfg`` cycles
   * - ``in_valid``
     - in
     - 1
     - ``clk_core``
     - ``in_data`` holds a beat. Never high in six consecutive cycles.
   * - ``in_data``
     - in
     - 512
     - ``clk_core``
     - Sample n of rail r at ``[8*(4*n+r) +: 8]``, 8-bit two's complement, rails XI, XQ, YI, YQ
   * - ``out_valid``
     - out
     - 1
     - ``clk_core``
     - Registered. ``out_data`` holds an output beat.
   * - ``out_data``
     - out
     - 256
     - ``clk_core``
     - Registered. Code of sample n of rail r at ``[4*(4*n+r) +: 4]``, offset binary.
   * - ``cfg_req``
     - in
     - 1
     - ``clk_cfg``
     - Four-phase request
   * - ``cfg_we``
     - in
     - 1
     - ``clk_cfg``
     - 1 for a write
   * - ``cfg_addr``
     - in
     - 8
     - ``clk_cfg``
     - Word address
   * - ``cfg_wdata``
     - in
     - 32
     - ``clk_cfg``
     - Write data
   * - ``cfg_ack``
     - out
     - 1
     - ``clk_cfg``
     - Registered acknowledge
   * - ``cfg_rdata``
     - out
     - 32
     - ``clk_cfg``
     - Registered read data, valid while ``cfg_ack`` is high after a read
   * - ``scan_en``
     - in
     - 1
     -
     - Shift enable, also the test enable of every clock gate
   * - ``scan_in``
     - in
     - 68
     -
     - Chain c of the top at bit c (0 to 3), chain c of tile t at bit 4+8t+c
   * - ``scan_out``
     - out
     - 68
     -
     - Same numbering. Tied low in the RTL for the top chains, wired to the tiles' ``scan_out``
       for the tile chains.

The port budgets are counted from the mean clock arrival.

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget in func mode
   * - ``in_valid``, ``in_data``
     - input delay 445 ps
   * - ``out_valid``, ``out_data``
     - output delay 315 ps
   * - ``cfg_*``
     - input and output delay 2.5 ns

Data ports
----------

A beat is accepted at every edge that samples ``in_valid`` high while the core is out of reset
and past its reload window (see Where requests meet). Accepted beats are numbered from 0 after
each core reset.

* When beat b+100 is accepted at edge e, ``out_valid`` is high after edge e+6 and ``out_data``
  carries output beat b, the codes of the samples of input beat b. For the first 100 accepted
  beats ``out_valid`` stays low.
* ``out_valid`` is low after every edge e+6 whose edge e did not accept a beat, and ``out_data``
  then holds its last value.
* After a core reset ``out_data`` is all code 8 (``0x888...8``) until the first output beat.
* Once six consecutive beats have been accepted, every lane of the output beat paired with the
  sixth and of every later one is code 8, until the next core reset. ``out_valid`` keeps its
  timing.

The vectors in ``tests/cases/NAME/out.hex`` list output beat b on line b, for every input beat of
the case.

Register port
-------------

When ``cfg_req`` is sampled high with ``cfg_ack`` low, the access is performed at that edge and
``cfg_ack`` is high after it, with ``cfg_rdata`` valid for a read. ``cfg_ack`` falls after the edge
that samples ``cfg_req`` low. The requester holds ``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` while
``cfg_req`` is high, and raises ``cfg_req`` again only after it has seen ``cfg_ack`` low. Every
access is acknowledged. The one exception to immediate service is a ``COMMIT`` write while a
commit is pending. After a write ``cfg_rdata`` carries no defined value.

.. list-table:: Registers
   :header-rows: 1
   :widths: 12 12 14 16 46

   * - Address
     - Name
     - Access
     - Reset value
     - Fields
   * - 0x00
     - ID
     - RO
     - 0x4E535100 + N
     - N = ``NSQ_ORDER``
   * - 0x01
     - RAIL_EN
     - RW, shadow
     - 0x0000000F
     - [3:0] enables of XI, XQ, YI, YQ
   * - 0x02
     - DITHER
     - RW, shadow
     - 0x00000000
     - [5:0] XI, [13:8] XQ, [21:16] YI, [29:24] YQ, unsigned amplitudes
   * - 0x03
     - COMMIT
     - W
     -
     - Writing bit 0 = 1 commits the shadow set. A write with bit 0 = 0 does nothing. Reads 0.
   * - 0x04
     - STATUS
     - RO
     -
     - [0] overrun, sticky until a core reset. [1] commit done.
   * - 0x08 + k - 1
     - COEF_k
     - RW, shadow
     - 0x40 for k = 1, else 0
     - [7:0] C_k, signed, 6 fraction bits, k = 1 to N

Unused bits read 0. RAIL_EN, DITHER and COEF_k read back the shadow, not the set in use. Every
other address, including COEF_k for k above N, reads 0 and ignores writes. Writes to ID and STATUS are ignored. The reset values are those after a cfg reset, and a
core reset changes no register. STATUS has no reset value of its own, because both bits follow
the core (see STATUS timing).

STATUS timing
-------------

Both STATUS bits come from the core through their own two-flop synchronizers. When the source
changes between two ``clk_cfg`` edges, a read sampled on the first or second ``clk_cfg`` edge after
the change returns the old value, one sampled on the third edge returns either, and one sampled
on the fourth edge or later returns the new value.

* Overrun changes on the edge that accepts the sixth consecutive beat, and falls when the core
  reset clears it.
* Commit done falls on the ``COMMIT`` edge itself, because the request toggle flips there. The
  core captures the held set on the third or fourth ``clk_core`` edge after the ``COMMIT`` edge,
  which is before the next ``clk_cfg`` edge, and the acknowledge changes with it. After a
  ``COMMIT`` at edge τ, commit done therefore reads 0 at τ+1 and τ+2, either at τ+3, and 1 from
  τ+4 on.

Set capture
-----------

Round R uses the last set captured on a ``clk_core`` edge before the edge that accepts beat
56R-1 (beat 0 for round 0). A set captured on that edge itself counts for round R+1. For a
``COMMIT`` at
``clk_cfg`` edge τ, x is the third or fourth ``clk_core`` edge after τ, so a testbench that commits
within four core cycles of a boundary must accept either round for it.

Tile level
==========

Every port of ``nsq_tile`` is registered inside the tile, and every driver of a tile input is a
register in the top, so each path across the boundary is one flop to one flop. All eight tiles
get the same number of register stages on every path.

.. list-table:: Ports of ``nsq_tile``
   :header-rows: 1
   :widths: 17 6 12 65

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk_core``
     - in
     - 1
     - Core clock
   * - ``rst_core_n``
     - in
     - 1
     - Synchronous, active low, from a top register. The tile registers it once more on the
       ungated clock.
   * - ``tile_id``
     - in
     - 3
     - Tied off by the top, tile t gets t
   * - ``feed_data``
     - in
     - 64
     - One input word, two sample times by four rails, ``[8*(4*n+r) +: 8]`` for n = 0 and 1
   * - ``feed_valid``
     - in
     - 1
     - ``feed_data`` holds a word in this cycle
   * - ``feed_slot``
     - in
     - 1
     - 0 for slot A (block slot t), 1 for slot B (block slot t+8)
   * - ``feed_first``
     - in
     - 1
     - This word is word 0 of a block, and the slot latches ``coef_*`` on it
   * - ``coef_taps``
     - in
     - 8N
     - C_1 in [7:0], C_k in [8k-1 -: 8], signed, 6 fraction bits
   * - ``coef_dither``
     - in
     - 24
     - Amplitude of rail r in [6r +: 6], unsigned
   * - ``coef_rail_en``
     - in
     - 4
     - Rail r enabled in bit r
   * - ``code_data``
     - out
     - 32
     - One half of a 64-bit output word
   * - ``code_valid``
     - out
     - 1
     - ``code_data`` holds a half in this cycle
   * - ``code_slot``
     - out
     - 1
     - 0 for slot A, 1 for slot B
   * - ``scan_en``
     - in
     - 1
     - Shift enable and clock-gate test enable
   * - ``scan_in``
     - in
     - 8
     - Chains 0 to 7
   * - ``scan_out``
     - out
     - 8
     - Chains 0 to 7, tied low in the RTL

Feed bus
--------

* The 32 words of a block arrive on every second cycle, f, f+2, ..., f+62, with ``feed_first``
  on word 0 and ``feed_valid`` on every word. Word c holds block samples 2c and 2c+1.
* Slot A and slot B words arrive on opposite cycle parities.
* All eight tiles see ``feed_first`` of a group in the same cycle.
* The top changes ``coef_*`` only when a group A starts, to that round's set. The change reaches
  every tile at least two cycles before that group's ``feed_first`` and holds until the next
  group A start, so slot B of the same round latches the same set at its own ``feed_first``.
* While the tile is in reset, feed words are ignored.

Code bus
--------

* Each 64-bit output word (four sample times by four rails, ``[4*(4*n+r) +: 4]`` for n = 0 to 3)
  leaves as two halves on two consecutive cycles, bits [31:0] first, with ``code_valid`` high on
  both and ``code_slot`` naming the slot.
* Only the 14 useful words of a block are sent. Word k holds block samples 8+4k to 8+4k+3. The
  two warm-up words are not sent.
* A rail disabled in the block's set has code 8 in all its lanes. The words are sent even when
  every rail is disabled.
* Group B starts at phase 1 and group A at phase 0, so slot B's codes are ready one cycle later
  in the four-cycle period than slot A's. The tile delays slot B's words by one register, so that
  when both slots run the bus carries A low, A high, B low, B high in every four-cycle period.
  This is the one extra register of group B in the output write schedule.
* All eight tiles send the same half of the same word position in the same cycle.
* ``code_valid`` is low while the tile is in reset.

The cycle count from ``feed_first`` at the tile's port to the first half of useful word 0 at its
port is part of L_f + L_c in the depth table of *Wharfe-NSQ specification*, and it is open until
the tile's stage counts are in.

Where requests meet
===================

In this table n is the first ``clk_core`` edge at which the core reset synchronizer samples
``rst_core_n`` high (the first edge after the rise, or the one after it), and n_c is the same for
``rst_cfg_n`` on ``clk_cfg``. The reload is the core's capture of the held set after a core
reset, at edge n+4, or at n+3 when the synchronized toggle changes on edge n+3.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Situation
     - Outcome
   * - ``COMMIT`` while a commit is pending
     - Not acknowledged until commit done reads 1, then performed with the shadow as it is then.
       No commit is lost or merged.
   * - ``COMMIT`` with bit 0 = 0 while a commit is pending
     - Acknowledged at once, does nothing
   * - Shadow write while a commit is pending
     - Performed at once. It changes only what the next ``COMMIT`` sends.
   * - Two sets captured between two round boundaries
     - Only the later one is used
   * - Set captured on the edge that accepts beat 56R-1
     - Used from round R+1
   * - Register access during a core reset
     - Performed normally, because the register file is not reset. A ``COMMIT`` is performed at
       once if commit done still reads 1, and otherwise waits for the reload after the reset.
   * - STATUS read during a core reset
     - Overrun and commit done read 0 once the reset has reached the port, at most 27
       ``clk_core`` cycles after the assertion
   * - STATUS read on the first ``clk_cfg`` edge after ``rst_core_n`` rises
     - Overrun 0, commit done 0 (the reload is not yet acknowledged)
   * - ``COMMIT`` around the end of a core reset
     - Round 0 uses one set whole. It is the newer set if its capture (the reload or the
       capture by the synchronizer) is at an edge before the one that accepts beat 0, and the
       older one otherwise.
   * - Commit in flight when a core reset asserts
     - The reload captures the held set, which is already the new one. Commit done
       returns after the reload.
   * - ``in_valid`` during a core reset and up to edge n+8
     - Ignored. No beat is counted and no overrun run is counted.
   * - ``in_valid`` from edge n+9
     - Accepted, and the first accepted beat is beat 0. Counting the first ``clk_core`` edge after
       the rise as edge 1, ``in_valid`` is ignored up to edge 9, either at edge 10, and accepted
       from edge 11.
   * - Register access during a cfg reset
     - Not served, ``cfg_ack`` is low from the third ``clk_cfg`` edge after the assertion, or the
       fourth when the reset synchronizer resolves late
   * - ``cfg_req`` high through the end of a cfg reset
     - Served at edge n_c+4. An access whose ``cfg_ack`` was high when the reset came is served
       again if ``cfg_req`` is still high then.
   * - Register access on the first edge after a cfg reset
     - Served at edge n_c+4. Registers read their reset values. STATUS shows the core's overrun,
       and commit done reads 0 or 1 depending on where the default commit is. A ``COMMIT``
       waits if the default commit is pending.
   * - ``in_valid`` during a cfg reset
     - Accepted normally. The core keeps its set until the defaults are captured, and uses them
       from the next round boundary after that capture. The toggle flips for the defaults on the
       second edge of the reset, and the core captures them on the third or fourth ``clk_core``
       edge after it.
   * - Commit of a set S in flight when a cfg reset asserts
     - The core may use S for rounds whose boundary comes before the defaults are captured, and
       then the defaults. It never uses a mix of the two.
   * - Both resets at once
     - The reload captures the default set, and commit done returns when the acknowledge does.
       Every flop of the commit crossing is known once the cfg reset has reached its second edge
       while the core is in reset.
   * - STATUS read while a bit changes
     - Each bit reads its old or new value as given in STATUS timing, independently of the other
   * - Six consecutive accepted beats
     - Overrun is set on the edge that accepts the sixth, and code 8 is in every lane from the
       output beat paired with it
   * - Core reset while overrun is set
     - Overrun is cleared, and the outputs follow the model again from the next beat 0
   * - Bank write and read on one address in one cycle
     - Does not occur for legal input, given the latency bounds. Every bank port sees at most one
       access per cycle.
