=========================
Wharfe-NSQ specification
=========================

Wharfe-NSQ is the noise-shaping quantizer between the modulator and the four-bit DACs of the
D-band backhaul transmitter. It takes 8-bit samples of four rails (I and Q of polarizations X and
Y) at 15 GS/s per rail and returns one 4-bit offset-binary DAC code per sample at the same rate.
We build it in ASAP7 at 1.125 GHz as one top level (``nsq_top``) that holds eight copies of one
hardened tile (``nsq_tile``) and 12 two-port SRAMs of 128 words by 64 bits.

Every rail is cut into overlapping blocks of 64 samples, and every block runs on its own engine
at one sample per cycle. Sixteen blocks per rail are in flight at once, so there are 64 engines,
eight to a tile. The top turns the beat stream into per-block word streams through an input
memory, feeds the tiles, collects their codes in an output memory and reads them back in beat
order a fixed number of beats later.

The ports and registers, with the outcome of every access that can meet another, are given in
*Wharfe-NSQ ports and registers*. The reference model (``model/nsq_model.py``) is bit-exact at
the ports of ``nsq_top`` and is the arbiter where this text and the RTL disagree on a code.

Data formats
============

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Item
     - Format
   * - Input beat
     - 512 bits, 16 sample times by 4 rails. Sample n (0 to 15) of rail r is at
       ``in_data[8*(4*n+r) +: 8]``, 8-bit two's complement. Rails r = 0 to 3 are XI, XQ, YI, YQ.
   * - Output beat
     - 256 bits in the same order, code at ``out_data[4*(4*n+r) +: 4]``, offset binary
       (code = y + 8, y from -8 to 7).
   * - Input word
     - 64 bits, word p (0 to 7) of a beat is ``in_data[64*p +: 64]``, samples 2p and 2p+1 of
       all four rails.
   * - Output word
     - 64 bits, four sample times by four rails, lane ``[4*(4*n+r) +: 4]`` for n = 0 to 3.
       Word p' (0 to 3) of an output beat is ``out_data[64*p' +: 64]``.
   * - Sample index
     - Counts from the first beat accepted after a core reset. Beat b holds samples 16b to 16b+15.

``in_valid`` is high on at most five of any six consecutive cycles, which is the same as never
six in a row. At 1.125 GHz this is 0.9375 G beats/s, so 15 GS/s per rail. There is no
backpressure.

Block schedule
==============

Blocks and rounds
-----------------

Block k of a rail covers samples 56k-8 to 56k+55. Its first 8 samples are warm-up, whose codes are
discarded, and the other 56 give output samples 56k to 56k+55. Samples with a negative index
(the warm-up of block 0 after a core reset) are zero.

A round is 16 consecutive blocks, 896 samples, which is exactly 56 beats. Block 16R+j of round R
runs in block slot j (0 to 15), for all four rails at once. Tile t holds slot t (slot A of the
tile) and slot t+8 (slot B). Slots 0 to 7 form group A and slots 8 to 15 form group B.

* Group A of round R needs beats 56R-1 to 56R+27.
* Group B of round R needs beats 56R+27 to 56R+55.
* The eight slots of a group run in lockstep, read one input word every second cycle and process
  one sample per cycle, so a group runs for 64 cycles.

Group starts
------------

A free-running modulo-4 phase counter is 0 in the first cycle out of core reset. The input
stage captures a beat at the edge e that accepts it, writes the rotated words into the banks at
e+2, and a read of that beat may be issued from edge e+3 on.

* Group A of round R is ready once beat 56R+27 is written. It starts on the first phase-0 cycle
  at or after the cycle in which a read of that beat may be issued.
* Group B of round R is ready once beat 56R+55 is written, and starts on the first phase-1
  cycle likewise.
* A group reads word c (c = 0 to 31) of each of its eight slots on cycle start + 2c, so group A
  reads on even-phase cycles and group B on odd-phase cycles and they never read in the same
  cycle.

Slot m (0 to 7 within group g, g = 0 for A and 1 for B) reads global input word

.. code-block:: text

   w = 448R + 224g + 28m - 4 + c        beat = floor(w / 8), p = w mod 8

Slot 0 of group A in round 0 gets zero words for c = 0 to 3, which are the warm-up samples of
block 0 (beat -1). No memory read is made for them.

Start spacing and overrun
-------------------------

Legal input accepts two beats 56 apart at least 56 + 11 = 67 cycles apart. The ready cycles of
two successive starts of one group are therefore at least 67 cycles apart, and the phase wait
(0 to 3 cycles) can take away at most 3 of them, so two starts of one group are at least 64
cycles apart. Exactly 64 is
normal at the full rate, because the group then starts on the cycle after its previous run ends.

Overrun is a sticky status bit (``STATUS[0]``), cleared only by a core reset. It is set by
either of two rules.

* ``in_valid`` is accepted in six consecutive cycles. This breaks the input rule at once, and
  it is the only rule that a test can see.
* A group starts less than 64 cycles after its previous start. A start that early needs 56 beats
  in fewer than 67 cycles, which contains six in a row, so this rule never fires before the
  first one. It stays as a defensive check.

From the output beat paired with the sixth consecutive accepted beat on, every lane of every
output beat carries code 8, and ``out_valid`` keeps following ``in_valid``. The code is forced
because words read after an overrun may never have been written, and the output port must never
show an unknown value.

Corner-turn and reassembly memories
===================================

Input memory
------------

The input memory is 8 banks. Word p of beat b is written to bank (p + b mod 4) mod 8 at address
b mod 128. Every beat writes one word to each bank, because p + (b mod 4) runs through eight
consecutive values mod 8.

In one read cycle the eight slots of a group read the words w_m = w_0 + 28m, m = 0 to 7. We show
that these are in eight different banks for every w_0. Let w_0 = 8q + p_0 and m = 2h + o with
h = 0 to 3 and o = 0 or 1. Since 28m = 56h + 28o,

.. code-block:: text

   word position  p_m    = (p_0 + 4o) mod 8
   beat           beat_m = q + 7h + 3o + floor((p_0 + 4o) / 8)

For fixed o, beat_m mod 4 = (a_o - h) mod 4 with a constant a_o, because 7 = -1 mod 4. Over h = 0
to 3 it takes all four values, so the four slots with that o read banks p_m, p_m+1, p_m+2 and
p_m+3 mod 8. The even slots (o = 0) cover the four banks from p_0 and the odd slots (o = 1) the
four banks from p_0+4, so the eight reads cover all eight banks. The write rotation is undone on
the read side by a 64-bit 8:1 rotation mux per tile (tile m takes bank (p_m + beat_m mod 4) mod 8).

Output memory
-------------

The output memory is 4 banks. Useful word k (0 to 13) of slot j in round R holds output samples
56(16R+j) + 4k to +3. It is global output word

.. code-block:: text

   W = 224R + 14j + k        beat = floor(W / 4), p' = W mod 4

and is written to bank (p' + beat) mod 4 at address beat mod 128. The even slots of a group are
written on one cycle and the odd slots on the next. Group B's words pass one more register than
group A's, and that register is the slot B delay inside the tile (see *Wharfe-NSQ ports and
registers*, section Code bus). Group A therefore writes on two phases of the counter and group B
on the other two, and the collect stage treats both groups alike.

The four words written on one cycle are W_h = W_0 + 28h, h = 0 to 3, for slots j_0 + 2h. Since 28
is a multiple of 4 they share p', and their beats are beat_0 + 7h. Their banks are
(p' + beat_0 + 3h) mod 4, which are four different values. An output beat is read with one word
from each bank, because p' + beat runs through four consecutive values.

The split into even and odd slots matters. Splitting into slots 0 to 3 and 4 to 7 gives words
14 apart, whose banks repeat.

Check
-----

``python3 model/check_banks.py`` enumerates every read cycle of both groups over eight rounds and
every beat write and read, and fails on any bank that is used twice in one cycle.

.. list-table::
   :header-rows: 1

   * - Mapping
     - Access sets checked
     - Conflicts
   * - Input, as specified
     - 544
     - 0
   * - Output, as specified
     - 480
     - 0
   * - Input rotated by beat mod 2
     - 544
     - 512
   * - Output bank p' without rotation
     - 480
     - 448
   * - Output writes split into slots 0 to 3 and 4 to 7
     - 480
     - 256

The testbench also asserts one access per bank port per cycle.

Engine arithmetic
=================

Each engine (slot j, rail r) runs error feedback of order N = ``NSQ_ORDER`` (planned 4, allowed 3
to 6, package ``nsq_pkg``). We give it in integer form in V units of 1/64 input LSB. For sample
i = 0 to 63 of a block, with E[i-k] = 0 for i-k < 0, so that every block starts with its error
history at zero:

.. code-block:: text

   X    = 8-bit signed input sample
   D    = floor(s * A / 8)                   s = signed value of LFSR state bits [7:0]
                                             A = 6-bit dither amplitude of the rail
   V'   = 64*X + D + 512 - sum(k = 1..N) C_k * E[i-k]
   y    = clamp(floor(V' / 1024), -8, 7)
   code = y + 8
   E[i] = floor(clamp(1024*y - V' + 512, -1024, 1024) / 64)

The term 512 is the rounding offset of half a DAC step (8 input LSB), so y is V rounded half up to
a multiple of 16 input LSB, then saturated. The error 16y - v in input LSB is clipped to one DAC
step and truncated towards minus infinity.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Width
     - Range
   * - C_k
     - 8 bits signed, 6 fraction bits
     - -128 to 127 (-2.0 to 1.984)
   * - E
     - 6 bits signed
     - -16 to 16
   * - C_k * E
     - 13 bits signed
     - -2,048 to 2,048
   * - D
     - 11 bits signed
     - -1,008 to 1,000
   * - V' at N = 6
     - 16 bits signed
     - -20,976 to 21,928
   * - y
     - 4 bits signed
     - -8 to 7

Note that E needs 6 bits because +16 is a legal value. The largest dither is just under one DAC
step.

Only C_1 * E[i-1] is inside the one-cycle loop. The terms for k of 2 and more, 64X, D and the
rounding offset are summed one to three cycles ahead into a partial sum. Any partition that
gives the values above is allowed.

Dither LFSR
-----------

Each engine has a 16-bit Fibonacci LFSR with polynomial x^16 + x^15 + x^13 + x^4 + 1 (maximal
length, period 65,535):

.. code-block:: text

   f      = S[15] ^ S[14] ^ S[12] ^ S[3]
   S_next = {S[14:0], f}

After a core reset the LFSR of engine e = 8t + 4s + r (tile t, s = 0 for slot A and 1 for slot B,
rail r) holds S_0 = (e << 10) | 0x2B5, which is never zero. The m-th sample that the engine
processes after the core reset uses S_m, and the state steps once per processed sample, warm-up
included. An engine whose rail is disabled in a round processes nothing in that round, and its
LFSR holds. The tile learns t from ``tile_id``, which the top ties off.

Settings
========

A set holds the rail enables, one dither amplitude per rail and C_1 to C_N. Register writes go
to a shadow set, and a ``COMMIT`` write copies the shadow into the held set and sends it to the
core, which captures it into its pending set (see Resets, Commit crossing).

Round R uses one set, S_R, for all 64 samples of all its blocks. S_R is the pending set at the
edge that accepts beat 56R-1, as it stands before that edge. For round 0 it is the pending set at
the edge that accepts beat 0. A set captured on the same edge as that acceptance therefore counts
for the next round, and of several sets captured between two boundaries only the last is used.

Every stage uses the set of the samples it works on.

* The input stage switches to S_R at beat 56R-1. It writes the lanes of the rails enabled in S_R
  for beats 56R to 56R+54, and for beat 56R-1 the lanes enabled in S_(R-1) or S_R, because group B
  of round R-1 and group A of round R both read that beat. The lanes of a disabled rail load zero
  in the first cycle after a core reset or after the rail is disabled, hold that value and are
  never used.
* The feed captures a bank word on the edge that ends the cycle after its read, in one lane per
  bank and rail, for the rails of the read's set. A rail is in use in cycle t when the set of the
  latest group A start or the set of the latest group B start enables it (a start in cycle t
  counts, and no rail is in use before the first start after a core reset). If a rail is not in
  use in cycle t but was in cycle t-1, or t is the first cycle after a core reset, its capture
  lanes load zero on the edge that ends cycle t+1, and they take no other edge until the rail is
  in use again.
* The top loads S_R onto every tile's ``coef_*`` ports when group A of round R starts and holds it
  until group A of round R+1 starts. Each slot latches it with the first word of its block, so
  slot B of round R latches the same set. The dither summed ahead of a block's first sample
  already uses that block's amplitude.
* The tiles put code 8 into every lane of a rail that is disabled in S_R, in every useful word of
  round R, and still send all 14 words of every block (all lanes 8 when every rail is off), and
  output beats 56R to 56R+55 carry round R's enables. The output stage takes no set of its own. It loads a rail's output lanes on every beat of an output
  round whose rails (the sequencer's emission lanes, from the set of that round) enable it, on the first beat of
  every output round, and on every beat after an overrun, and it holds them otherwise. A disabled rail's lanes
  therefore show the code 8 of the round's first beat for the whole round, and memory words that the collect
  stored with an older code in that rail's field never reach ``out_data``.

After a core reset ``out_data`` is all code 8 until the first output beat, and a rail disabled
in round 0 carries code 8 from output beat 0.

Latency
=======

Output beat b (the codes of the samples of input beat b) leaves with input beat b+K, K = 100
(``NSQ_LATENCY_BEATS``). If beat b+K is accepted at edge e, ``out_valid`` is high and ``out_data``
carries beat b after edge e+6. ``out_valid`` stays low for the first K accepted beats after a
core reset, a pause of the input pauses the output, and ``out_data`` holds its last value while
``out_valid`` is low. The cadence at the output is therefore exactly the input's.

Pipeline depths
---------------

We count depths in clock edges. All tiles see the same depths, because every tile has the same
number of register stages on its feed, coefficient and code paths.

.. list-table::
   :header-rows: 1
   :widths: 10 60 30

   * - Symbol
     - From, to
     - Edges
   * - P_w
     - Acceptance edge e to the input bank write
     - 2
   * - W
     - Phase wait of a group start after its ready cycle e+P_w+1
     - 0 to 3
   * - L_f
     - Group start (read of word 0) to the edge that registers the code of block sample 0
     - 10
   * - L_c
     - Code of a word's last sample (slot A, even slot) to the output bank write of that word
     - 6
   * - D_r
     - Acceptance edge of beat b+K to the output bank read of beat b
     - 3
   * - 6
     - Acceptance edge to ``out_valid`` and ``out_data``
     - 6

A read returns a word written at an earlier edge. A write and a read of one address on the same
edge are never relied on.

Lower bound
-----------

Output beat b must be written before it is read, with the input at its full rate and the group
start as late as it can be. Word k of a slot has its last sample at block sample 4k+11, and odd
slots and group B each add one edge. Relative to the acceptance of the group's last beat
lambda, a word is written at

.. code-block:: text

   omega <= P_w + 1 + 3 + L_f + 4k + 11 + L_c + g + (m mod 2)

The latest word relative to its read is word 13 of slot m = 0 of group B. It belongs to beat
lambda - 24 and is written at most P_w + L_f + L_c + 68 edges after lambda. Its read is at edge
e(lambda - 24 + K) + D_r. Legal input accepts n beats in no fewer than n + floor(n/5) cycles, so
with n = K - 24 the bound is

.. code-block:: text

   n + floor(n/5) >= P_w + L_f + L_c + 69 - D_r,       K_min = 24 + the least such n

With the depths above the right side is 84, the least n is 70 and K_min = 94, so K = 100 leaves
8 cycles of write-to-read slack. ``model/check_latency.py`` computes this and searches legal
cadences with pauses, and ``make test`` runs it at these depths.

Words of later slots belong to later beats and are written no later (within one edge), and
earlier words of a slot are written 16 edges earlier per beat, so no other word is tighter. The
plain five-in-six pattern reaches this bound too, when its start is aligned so that beat lambda
opens a run of five and the group waits 3 cycles for its phase, so the testbench can reach it
with a regular cadence.

Upper bound
-----------

Output beat b+128 overwrites beat b. Every output beat is written only after the last input beat
of its group has been accepted, and the last beat lambda of a group carries output words of beat
lambda itself (words 12 and 13 of slot 7). If K were above 128, the read of beat lambda - 128
would wait for input beat lambda - 128 + K, which comes after lambda, so a pause after lambda
would let the write of beat lambda overwrite it first. With K = 128 the read is at e(lambda) + D_r
and the write at least P_w + 1 + L_f + 59 + L_c edges later. Hence K_max = 128, whatever the
depths.

The input memory has its own ring. A group reads beats from lambda - 28 on, and its last read is
at most P_w + 4 + 62 edges after lambda. The overwriting beat lambda - 28 + 128 is at least 100
beats after lambda, so it is accepted at least 120 cycles later. The input ring therefore keeps a
margin of at least 54 cycles, independent of K.

Check
-----

``python3 model/check_latency.py --feed L_f --code L_c --read D_r`` computes both bounds and
checks them by a search over random legal cadences with pauses, and it fails if K = 100 is
outside them or if the search does not match the closed form. With the architecture's estimate
of about 85 cycles from the last input beat of a group to its last output write (L_f + L_c about
15) and D_r = 1, it gives 95 <= K <= 128, and K = 100 keeps 7 cycles of slack on the write-to-read
path and 66 cycles on the ring. These are estimates until the depths in the table are filled in
from the RTL.

Clocks and modes
================

.. list-table::
   :header-rows: 1

   * - Clock
     - Mode func
     - Mode shift
     - Domain
   * - ``clk_core``
     - 888.8 ps (1.125 GHz)
     - 10 ns
     - datapath, SRAMs, tiles, the core side of the register crossing
   * - ``clk_cfg``
     - 5 ns (200 MHz), asynchronous to ``clk_core``
     - 10 ns
     - register port and register file

Both levels have the modes func and shift, and the SDC is written in ps and fF. The crossings
between the domains are the commit toggle and its held set (a qualified crossing), the
acknowledge toggle, and the overrun status bit, each through ``nsq_sync``.

``clk_cfg`` may have any period longer than four ``clk_core`` periods (5 ns against 3.56 ns),
which the crossing rules below assume. The minimum length of ``rst_core_n`` and the STATUS
figures in ``clk_core`` cycles hold at the rated 5 ns. Functional behaviour in shift mode is not
specified.

The design is full scan with ASAP7 ``SDFH`` flops. They have a QN output only, so every chain
inverts. Each tile has eight chains and the top has four. Top chain 0 to 3 uses ``scan_in[c]`` and
``scan_out[c]``, and chain c of tile t uses ``scan_in[4+8t+c]`` and ``scan_out[4+8t+c]``. Chains
never mix clock domains, no chain ends on the first stage of a synchronizer, and the reset
synchronizer flops are left out of the chains. ``scan_en`` is the shift enable and also the test
enable of every clock gate. The RTL declares the scan ports and ties the outputs low until the
flow stitches the chains.

Resets
======

``rst_core_n`` and ``rst_cfg_n`` are asynchronous and active low. Each goes through its own
``nsq_reset_sync``, which has two flops with asynchronous clear followed by two plain flops. The
fourth flop drives the domain's synchronous reset. Every other flop has a synchronous reset,
because no ASAP7 scan flop has an asynchronous one.

* Assertion reaches the domain on the second edge after the pin falls, or on the third when the
  fall lands in the setup window of the first plain flop, which then resolves late. It is
  synchronous to the domain's clock, so every synchronous-reset flop sees one clean level. Without the two plain flops the asynchronous clear
  could reach some flops of a register just before an edge and others just after it, and the
  held set could be half cleared.
* Release comes four edges after the first edge n that samples the raw reset high, so the domain
  is out of reset from edge n+4 on. Metastability on the first flop can move n by one edge.
* While a domain's reset is active, every clock-gate enable of the domain is forced on, so that
  gated flops see the reset. The tile gets ``rst_core_n`` as a synchronous input from a top
  register. Its own reset register and every gate enable flop of the tile are on the ungated
  clock, and the enable flops load the pin itself (``reset_next``), not the reset register. Every
  gate of the tile therefore passes an edge in exactly the cycles where the tile's reset register
  is set, whatever its depth in the tree, and no enable flop can miss an edge below a closed root.

Commit crossing
---------------

* A ``COMMIT`` write copies the shadow set into the held set and flips the request toggle on the
  same ``clk_cfg`` edge.
* The core synchronizes the toggle in ``nsq_sync``, which the core reset does not clear. When the
  synchronized toggle differs from the capture flag, the core captures the held set into its
  pending set and sets the flag to the toggle. This happens on the third or fourth ``clk_core``
  edge after the ``COMMIT`` edge (the first ``clk_core`` edge after it counts as one), so the held
  set has been stable for at least two core cycles, and it stays stable until the next
  ``clk_cfg`` edge.
* The capture flag is the acknowledge toggle, synchronized back into ``clk_cfg``. Commit done is
  the equality of the request toggle and the synchronized acknowledge, a level and not an event.
* A ``COMMIT`` write while a commit is pending is not acknowledged until the pending commit is
  done, and it is then performed.

Core reset alone
----------------

A core reset clears the datapath, the beat count, the sequencer, the LFSRs (to their seeds), the
overrun bit and the output port, and leaves the register file as it is.

* While the core is in reset, ``out_valid`` is low and ``out_data`` is all code 8, and
  ``in_valid`` is ignored.
* The capture flag is held at the inverse of the synchronized toggle. The acknowledge is then
  the inverse of the request, so commit done reads 0 and a ``COMMIT`` write waits.
* At edge n+4 the flag differs from the toggle, so the core captures the held set again (the
  reload). When the synchronized toggle changes on edge n+3 (for example with the default flip of
  a cfg reset during the core reset), the flag loaded on n+3 already equals the new toggle and
  there is no capture at n+4. The pending set then takes the held set on n+3, because during the
  reset it loads on every edge at which the flag and the synchronized toggle differ. The reload is
  at edge n+4, or at n+3 when the synchronized toggle changes on edge n+3.
* The reload is not qualified, because the held set may have changed just before it.
  ``in_valid`` is therefore ignored until edge n+9, and any capture from the reload to edge n+8
  replaces the set for round 0. A ``COMMIT`` that changed the held set within two core cycles of
  the reload is captured again by edge n+8, through the synchronizer, so round 0 always uses one
  committed set whole.
* From edge n+9 on, ``in_valid`` is accepted and the first accepted beat is beat 0. Beats
  before it count for nothing, neither for the beat number nor for overrun.

Cfg reset alone
---------------

A cfg reset restores the default shadow and held set (rail enables F, dither 0, C_1 = 0x40,
others 0) and commits them. The core is not reset and keeps running with its set.

* While the cfg domain is in reset, ``cfg_ack`` is low and requests are not served. A request held
  high through the reset is served at the first edge out of reset.
* On the first edge of the reset the request toggle is cleared and the held set is left as it
  is. On every later edge of the reset the toggle is 1 and the held set is the default set, so the
  held set changes only together with a toggle flip, as in a normal commit. The core captures the
  defaults on the third or fourth ``clk_core`` edge after the second edge of the reset, and takes
  them from the next round boundary after that capture, whole.
* A commit of a set S that was in flight when the reset asserted is captured before the held
  set changes, because its capture takes at most four core cycles and the reset can change the
  held set no earlier than the next ``clk_cfg`` edge. The core may therefore use S for the rounds
  whose boundary falls before the defaults are captured, and never a mix of S and the defaults.

Both resets
-----------

With both resets active, the request toggle is 1 from the second edge of the cfg reset and the
capture flag is its inverse, 0, so every flop of the crossing has a known value once the cfg reset
has reached its second edge while the core is still in reset. (An earlier form loaded the toggle
from the inverse of the acknowledge during a cfg reset. With the core in reset too, that closed a
loop of six flops and two inversions with no constant in it, which a four-state simulation of the
netlist could not resolve. A later form held the held set's change apart from any toggle flip,
so a core reload could sample it while it changed.) After both end, the core reloads the held
set, which is the default set, and commit done returns when the acknowledge does.

Minimum reset lengths
---------------------

The core reset must reach its deepest flop and hold it, and it must last long enough that the
register port sees the core's reset state. We count from the first edge after the assertion.

* Deepest flop. The synchronous reset is active after 2 edges (3 when the synchronizer resolves
  late, which every count below includes), the top flops clear on the 3rd (4th),
  and the tile path adds the top reset register, T_r transport stages (none in the RTL) and two
  edges inside the tile. On the first the tile reset register and every gate enable flop sample
  the pin together, the shared root, the two polarization roots and the lane, engine and tap gates
  below them included. On the second the deepest gated flop, behind a root and a lower gate,
  takes the reset. This is 5 + T_r edges from the assertion, or 6 + T_r. Every stage passes the full pulse
  on, and every gate is open in exactly the cycles of the pulse, so every tile flop with a reset
  sees it on every edge of the pulse.
  At the top, a polarization gate and the lane gates below it take the forced-on term of the reset
  from the same flop, so that nesting adds no edge.
* A word in the tile's last reset cycle (the pin already high, the reset register still set) is
  ignored. Every decode of a word at the pins is masked by the reset register, so no lane or root
  opens for it and every LFSR still holds S_0 at its first sample.
* Register port. The overrun bit and the capture flag clear on the 3rd edge (4th). Their
  synchronizers into ``clk_cfg`` need up to 3 ``clk_cfg`` edges, and a read registers the status
  on one more. Four ``clk_cfg`` periods are 20 ns, 22.5 ``clk_core`` cycles, so a status read
  that starts after the reset ends shows overrun 0 and commit done 0 if the reset lasted at least
  4 + 23 = 27 ``clk_core`` cycles.

We set the minimum low time of ``rst_core_n`` to **32 clk_core cycles**, which covers both with
a margin of 5 cycles and leaves room for T_r up to 26.

The cfg reset must let a commit that was in flight at the assertion return, and then commit the
defaults while it is still active. Its flops see the reset from the 3rd edge after the assertion
(the 4th when the synchronizer resolves late), so a ``COMMIT`` can still be performed on the 2nd
(3rd). The core captures it within four core cycles, before the next ``clk_cfg`` edge. The toggle
clears on the first edge of the reset, with the held set unchanged, and flips to 1 with the
defaults on the next, so each flip carries a stable held set and the two flips are a full
``clk_cfg`` period apart, longer than the four core cycles that a capture takes. The domain stays in reset until 3 edges after the
edge that samples the raw reset high, and metastability can cost one more, so a low time of 4
``clk_cfg`` cycles covers this chain.

We set the minimum low time of ``rst_cfg_n`` to **8 clk_cfg cycles**, twice the chain, which also
lets the acknowledge and status synchronizers settle from a random start before the port serves
a request. The testbench applies both
resets at exactly these lengths, alone and together, from random start states and in every cycle
of a transfer between the clocks.

Power management
================

The targets are the specification's: standard-cell power at idle (``in_valid`` low) at most 15%
of full load, with one polarization disabled at most 60%, and at least 90% of flops behind clock
gates. Both ratios come from the testbench's own activity in the idle and one-polarization runs,
compared with the workload run.

* Every datapath register is gated by valid and by its rail with an explicit ``nsq_clock_gate``
  on an ASAP7 ICG cell. The top keeps each rail in its own field of a word, and the input register
  loads zero into a disabled rail's lanes once, so every word carries the same value in that field
  and the rotation muxes and memories see constant data. Held lanes alone were not enough: their
  16 samples differ, so the rotations still switched, and power-breakdown-1 put 1.84 mW of the
  one-polarization run there.
* The read capture lanes of the feed do the same for a rail that neither group reads (section
  Settings). The input memory still holds old words in the columns of a disabled rail, and the
  read rotation picks another bank on every read, so held capture lanes kept its output for that
  rail switching (1.15 mW of the one-polarization run in power-breakdown-2). The set of group B is
  kept apart from group A's, because group B of round R-1 can still be reading after group A of
  round R has started.
* The collect's lanes of a rail that no group in flight enables (``collect_rails``) load the first words of blocks after a core reset or after the rail
  leaves use, until one has passed, and then hold. Words of a later group that are not first words can then
  be stored with the older code in that rail's field. The output stage never shows it (section Settings). The tiles send
  code 8 in those lanes, so that word leaves code 8 in every stage up to the write registers. A
  flag per rail records whether the lanes may hold another code. It is set while the rail is in
  use and cleared by the high half of a first word. In release 1.0.1 the lanes reloaded on every
  block, 44 edges per Y lane flop in the one-polarization window.
* The feed, the collect, the output stage and the input stage's write lanes each have one gate per
  polarization (X for rails 0 and 1, Y for rails 2 and 3) above all their lane gates, so the tree
  above the lane gates of a disabled polarization stops. Its enable flop is loaded with the OR of
  every enable that a lane gate of that polarization will take on the next edge, so it is open
  whenever one of them is. The input stage leaves ``in_valid`` out of it and the collect
  ``code_valid``, so these two open for every rail in use, busy or not. The lane enable flops stay
  on the ungated clock, so that they see every edge (*Wharfe-NSQ design review*, case R4-1), and
  the collect's enables reset to 1 because a flagged rail can load in the first cycle after a
  reset. ``make sims-gates`` checks in six runs that no lane gate opens under a closed one.
* Every mux select that both polarizations share is kept once per polarization and loaded only
  with that polarization's lanes: the feed's read step and warm-up flag, the input stage's write
  rotation, the collect's word selects and ``even_event``, and the output stage's rotation. Held
  lanes keep a mux output still, but not its inner nodes, which follow the select. With Y off in
  release 1.0.1 the feed's Y rotation drew 0.757 mW with its lanes held. The input stage loads its
  copy with a beat alone, because a zero load without a beat leaves the same zero field in every
  word and so needs no rotation.
* Every gate enable is a flop output, decoded one cycle early from the registered valid
  pipeline, and the gate is placed beside that flop.
* The input register stage is the exception. ``in_valid`` arrives with ``in_data``, 445 ps into
  the cycle, so its 513 flops are gated straight from the pin, leaving about 300 ps for the
  enable path. The idle run keeps ``in_data`` changing so that this gating is measured.
* Each tile has three root gates on ``clk_core``. The shared root clocks the feed's slot-level
  pipeline control (phase, valid, first flags, code count and halves) and the tap gates. The X
  root (rails 0 and 1) and the Y root (rails 2 and 3) clock the lane and engine gates of their
  rails, the rails' valid flags and the engines' tap mask registers, so a disabled polarization
  stops that branch. The shared root, the tap gates and every enable flop keep running while the
  other polarization is on. In rebuild-9 the tiles' tree between the root and the slot and rail
  gates drew 1.613 mW and the shared tree below the gates 3.967 mW with Y off, as at full load.
  With the polarization roots and release 1.0.1's top (tile-roots) they draw 1.083 and 3.057 mW,
  and one_pol falls from 85.676 to 83.311 mW.
* A polarization root's enable flop is decoded one cycle early as ``reset_next`` or the decodes
  that its lane and engine gates load in the same cycle, so it passes an edge exactly when one of
  its gates does. Each valid flag's next value is a term of its rail's engine enable and so of its
  root's enable, so the root passes the edge at which a flag falls as well as the one at which it
  rises, and the flags stay exact. A mask register can go stale while its polarization is off, but
  the root always passes the edge before an engine edge, so a tap never reads a stale mask.
* The shared root clocks flops of its own as well as the tap gates, so its enable also takes a
  word at the pins outside reset and the slot's busy term (a word or its second sample in the
  lane, any valid flag, a code half). It passes every edge until one after the last code half of
  the slot's block.
* The SRAM clocks are gated by their access enables inside ``nsq_sram_2p``.
* The register file's held set (``clk_cfg``) and pending set (``clk_core``) load through gates of
  their own, opened by a commit write and by its capture. Both sets change only on a commit, and
  the 152 flops took the top's gated share from 89.9% in rebuild-6 to 92.0% in rebuild-7.
* The sequencer's start registers of each group (bases, rail sets, started and round-zero flags)
  load through a gate opened by ``decide_a`` or ``decide_b``, which are registered from the cycle
  before for it. The collect's write plan addresses load through a gate opened by a registered
  copy of ``middle_valid && middle_high``.
* No isolation gate sits in the engine loop. The multiplier operands are held by the clock gating
  of their registers. Leakage counts against the idle ratio, so SLVT is used only where the loop
  needs it.

Floorplan and clocking
======================

The outline follows from the tile, which is built at order 6, and from the spine that the top's
buses need. The figures below are those of the flow as it stands (tile-route-2 and top-grt-6).

* The tile core holds the routed tile's cells at 58%. The floorplan reads the synthesized cells
  with their scan flops (2,578 um2) and sizes the core for 1.069 times that area, the growth from
  the floorplan to the routed tile that the tree, the hold buffers and repair bring. The core keeps
  the plan's 52 by 83 um aspect, and the die is 56.592 by 89.640 um (5,073 um2).
* The die is 466.56 by 233.28 um (108,838 um2). Its height holds two tile rows, the 45 um spine and
  4 um at each edge, and its width is twice that. The PLL keep-out is the south-east corner, a
  quarter of the width by a third of the height (116.6 by 77.8 um), with no cells, no rows and no
  wiring below M8.
* West, 60 um: the input registers next to the modulator pins and the 8 input SRAMs in two
  columns of four. The macro has all its pins on its west edge, so the banks are placed mirrored
  to face the logic. The write and read rotation sit between the columns and the tiles.
* Middle: two rows of four tiles on a 66.528 um pitch, which leaves plain channels of 9.9 um.
  The tiles end 2 um short of the keep-out. The north row is placed R0 with its pins on its
  south edge and the south row MX, so both face the spine, which carries the feed, code and
  coefficient buses and the transport registers.
* North-east, above the keep-out: the 4 output SRAMs, the collect and output stages, and the
  register file under the north pins. The DAC pins are on the east edge above the keep-out.
* Tiles route M1 to M6. The top routes to M7 and crosses the tiles only on M7.
* Power: the tile straps M5 and M6 with pins on M6. The top adds M7 straps and an M8 and M9 mesh
  fed at bump sites on M9. M5 straps cross the SRAMs, and the keep-out carries only M8 and M9.

The spine is the tightest figure. The tile's abstract blocks M1 to M6 over the whole tile, so
the top crosses a tile on M7 alone, which runs north-south, and every east-west wire between the
banks and the tiles runs in the spine or along the die edges. With the planned 25 um spine the
top's global route on the first order-6 views was still removing overflow after 31 extra
iterations (top-route-1, and top-grt-1 with the bus layers opened), and at 45 um it routes
without overflow.

``clk_core`` enters at the north and a trunk runs down to the middle of the spine and along it to
the tiles, both SRAM groups and the top flops. The SRAM clock pins get their own branch, 40 to
80 ps ahead of the registers that drive them, because the macro view asks 50 ps of hold on every
input (55 ps with the SDC's 10% on the SRAM's checks) and a flop beside the bank switches in
about 31 ps at FF. The branch drives one buffer for
each bank row, beside that row's clock gates, since one buffer across a bank column left 124 to
166 ps of slew on the gates at TT. Every tile port register sits
behind the same gates at one tree depth, so each tile has one insertion delay, and the top tree
is balanced to it. The lane gates of the feed, the collect, the output stage and the input write
lanes hang below their unit's polarization gates, so each of these units has an X and a Y subtree.
A port register behind such a lane gate is brought into the port window by hanging its lane gate on a tap of
the polarization gate's own subtree, as a gate on the core tree is hung on the core tree (a8cf55a: on the top
placed against int-2's tile, seven lane gates moved and no port register was left outside the flow's 35 ps
window; int-1, without the step, left a scan chain's last register 97 ps after the mean at SS).
``clk_cfg`` is a small tree under the north pins.

Inside the tile, ``clk_core`` feeds the ungated enable flops, the gates of the port registers
(staging, settings and code) and three roots: the shared root and one per polarization. The tap
gates below the shared root and the lane and engine gates below the X and Y roots form the second
gate level. The staging and code port registers stay behind their single gates. The tile's reset
register and the enable flops that decode ``rst_core_n`` and the feed pins are port registers on
the ungated clock, and the tree builder balances them to the gated port registers' latency
(``-balance_levels``), so the tile keeps one insertion delay at its ports. Signoff's port-skew
check judges every one of them.

Sizes and margins
=================

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Item
     - Derivation
     - Result
   * - Rate per rail
     - 1.125 GHz x 5/6 x 16 samples
     - 15.0 GS/s
   * - Engines
     - 16 blocks in flight x 4 rails
     - 64, 8 per tile
   * - Block overhead
     - 64 processed per 56 useful samples
     - 14.3%
   * - Engine loop budget
     - 888.8 ps less 27 ps uncertainty, clock-to-Q, setup and 5% derate
     - about 730 ps at SS, about 18 SLVT levels at 37 ps
   * - SRAM read budget
     - typical-only view 218 ps, budgeted 1.5 times at SS (estimate)
     - 327 ps, captured beside the bank
   * - Input memory
     - 128 beats of 8 words
     - 8 banks, 54 cycles of ring margin
   * - Output memory
     - 128 beats of 4 words
     - 4 banks, K_max = 128
   * - Latency
     - K_min from the depth table, K_max = 128
     - K = 100
   * - Tile cells at the floorplan
     - 19,151 cells synthesized at order 6, scan flops included
     - 2,578 um2
   * - Tile core
     - 2,578 um2 x 1.069 / 0.58, aspect 83 / 52
     - 4,800 um2
   * - Tile die
     - core and a 0.864 by 1.08 um margin, on the site and row-pair grid
     - 56.592 x 89.640 um, 5,073 um2 (goal 5,250)
   * - Routed tile utilization
     - 2,753 um2 of cells in 4,800 um2 (tile-route-2)
     - 57.4%, target 58% +- 1
   * - Tile row
     - 4 tiles on a 66.528 um pitch
     - 256.4 um, channels 9.9 um
   * - Die height
     - 2 x 89.640 + 45 spine + 2 x 4, on the 1.08 um grid
     - 233.28 um
   * - Die width
     - twice the height (the west region, the tile row and the keep-out need 424.5 um)
     - 466.56 um, 108,838 um2 (goal 111,000)
   * - Keep-out
     - a quarter of the width by a third of the height
     - 116.6 x 77.8 um
   * - Spine wires at its west end
     - 8 feeds of 67, coefficients, reset, and the 8 code buses of 34 back to the east
     - about 1,000 to 1,500
   * - Spine tracks
     - 45 um on M2, M4 and M6 at their derated pitches, about 44 tracks per um
     - about 2,000
   * - Hold margin on the tiles' outputs
     - flat timing read a tile output 4.3 ps earlier than the tile's fast view (rebuild-6)
     - early derate 0.93 in the top's hold repair in place of 0.95, about 5 ps on a 250 ps
       clock-to-output at FF

The cell counts of both levels and the planned sizes are in section Cell counts.

Cell counts
===========

The requirements estimate 23,000 cells per tile and 17,000 at the top, about 201,000 placed cells in all,
for the planned order 4. The RTL is built at order 6, the largest order allowed. The tables below count the
cells of run rebuild-9 (release 1.0.1, commit b05e287) per unit, once in the synthesized netlists (the ``stat`` of every
module that ``flow/common/synth.tcl`` keeps) and once in the final databases, where the instance names keep
the module paths. Cells that the layout flow adds are counted apart from the units: clock-tree cells, hold
buffers, port buffers and repair buffers. Tie cells are counted apart too, because placement gives every
tied pin its own tie. Areas are standard-cell areas from the cell views, and flops are counted in the
synthesized netlist. ``make cell-table`` writes the tables into ``build/docs/cell_table.rst`` from the files
named in their first line, in rebuild-9's build folder.

.. Written by make cell-table (scripts/cell_table.py) from build/synth/nsq_tile/stat.txt,
   build/synth/nsq_tile.v, build/tile/6_final.odb, build/top/reports/synth/stat.txt, build/top/1_synth.v and
   build/top/6_final.odb.

.. list-table:: Cells of ``nsq_tile``
   :header-rows: 1
   :widths: 40 12 12 12 12 12

   * - Unit
     - Synthesized cells
     - Flops
     - Area (um2)
     - Final cells
     - Area (um2)
   * - Engine loops (first tap)
     - 2,024
     - 48
     - 236.4
     - 1,976
     - 236.5
   * - Engine history taps
     - 9,792
     - 640
     - 1,227.4
     - 9,536
     - 1,255.7
   * - Dither
     - 3,332
     - 224
     - 395.1
     - 3,216
     - 403.0
   * - Engine sample and level registers
     - 392
     - 160
     - 62.2
     - 392
     - 74.0
   * - Tile feed
     - 3,201
     - 822
     - 451.2
     - 3,043
     - 503.0
   * - Tile code
     - 372
     - 115
     - 55.1
     - 361
     - 62.7
   * - Tile reset, index and root gate
     - 21
     - 5
     - 2.7
     - 13
     - 2.5
   * - Tie cells
     - 17
     - 0
     - 0.7
     - 16
     - 0.7
   * - Clock tree (buffers, loads, cloned gates)
     -
     -
     -
     - 461
     - 101.8
   * - Hold buffers
     -
     -
     -
     - 596
     - 43.4
   * - Port buffers
     -
     -
     -
     - 198
     - 14.5
   * - Repair buffers (slew, capacitance, setup)
     -
     -
     -
     - 495
     - 55.6
   * - Standard cells
     - 19,151
     - 2,014
     - 2,430.8
     - 20,303
     - 2,753.4

.. list-table:: Cells of ``nsq_top`` without the tiles
   :header-rows: 1
   :widths: 40 12 12 12 12 12

   * - Unit
     - Synthesized cells
     - Flops
     - Area (um2)
     - Final cells
     - Area (um2)
   * - Input stage (u_in_stage)
     - 5,761
     - 1,101
     - 691.1
     - 5,376
     - 745.9
   * - Sequencer (u_sequencer)
     - 1,281
     - 173
     - 161.4
     - 1,208
     - 168.9
   * - Tile feed (u_feed)
     - 11,541
     - 2,855
     - 1,566.2
     - 10,841
     - 1,740.1
   * - Collect (u_collect)
     - 5,374
     - 1,689
     - 854.4
     - 5,086
     - 960.0
   * - Output stage (u_out_stage)
     - 3,063
     - 840
     - 444.5
     - 2,856
     - 490.7
   * - Register file (u_regs)
     - 1,083
     - 425
     - 172.1
     - 1,035
     - 201.0
   * - SRAM wrappers, logic
     - 24
     - 0
     - 6.3
     - 24
     - 7.3
   * - Top module, own cells
     - 8
     - 1
     - 0.8
     - 111
     - 13.6
   * - Tie cells
     - 21
     - 0
     - 0.9
     - 840
     - 36.7
   * - Clock tree (buffers, loads, cloned gates)
     -
     -
     -
     - 2,245
     - 481.1
   * - Hold buffers
     -
     -
     -
     - 4,204
     - 429.2
   * - Port buffers
     -
     -
     -
     - 951
     - 69.5
   * - Repair buffers (slew, capacitance, setup)
     -
     -
     -
     - 2,006
     - 305.3
   * - Standard cells
     - 28,156
     - 7,084
     - 3,897.6
     - 36,783
     - 5,649.5
   * - Macros: 12 x ``fakeregfile_128x64``
     -
     -
     -
     - 12
     - 3,370.8
   * - Macros: 8 x ``nsq_tile``
     -
     -
     -
     - 8
     - 40,583.3

Physical-only cells, not counted above: tile 33,135 (2,046.1 um2), top 1,432,342 (41,584.7 um2). Whole design
with 8 tiles: 181,364 synthesized and 199,207 final standard cells.

Tile
----

The tile is 17% under the estimate at synthesis and 12% under it on the final layout, although the estimate
is for order 4 and the tile is built at order 6. The estimate was high for the engine as written.

* An engine has 1,943 cells at order 6: 253 in the loop, 235 in each history tap (284 in the first, which
  also adds the dither row), 417 in the dither and 49 in its sample and level registers. A tap takes its
  product C_k * E from the multiples that the feed registers (C, -C, 3C and -3C, see ``nsq_low_multiple``
  and ``nsq_high_multiple`` in ``nsq_pkg``), so the product is a select of one 11-bit and one 10-bit row,
  followed by one carry-save row and one 16-bit prefix adder. No array multiplier is built.
* One step of the order adds a history tap to each of the eight engines (1,880 cells) and a tap setting to
  each slot feed, about 2,300 cells in all. Run tile-synth-1 measured 14,452 cells at order 4 and 19,082 at
  order 6 on earlier RTL, so the tile at order 4 would be about 14,500 cells synthesized.
* The dither takes 17% of the tile, since every engine multiplies 8 LFSR bits by its 6-bit amplitude on
  every sample (``rtl/nsq_dither.sv``).
* The layout adds 1,750 cells, 9% of the final tile: 596 hold buffers (354 of them on paths from the tile's
  input ports, 71 on scan shift paths into ``SI`` pins), 495 repair buffers, 461 tree cells and 198 port
  buffers. Placement removes about 600 of the synthesized cells, mostly the netlist's buffers.

Top
---

The top is 66% over the estimate at synthesis and 116% over it on the final layout. Four parts of the RTL
make the excess at synthesis. The counts of flops and inverters in the first item are rebuild-3's.

* Registers and their inverters. The top holds 7,068 flops and 5,627 inverters. A flop of the kit has a QN
  output only, so a register that feeds another register, a macro pin or a port needs an inverter, and a
  64-bit transport stage costs about 128 cells. The input path has six ranks of 512 bits (the input and
  write registers of ``u_in_stage``, and the capture, rotation, middle and port stages of ``u_feed``), 3,072
  flops. The output path has 2,176: the receive, middle, arrival, low and odd-high stages and the write
  registers of ``u_collect`` (1,408) and the capture, rotation and output registers of ``u_out_stage``
  (768). The middle and port stages and the receive, middle and arrival stages each cross part of the die in
  one cycle and give every tile the same depth.
* Coefficient transport. A set is 76 bits at order 6 (4 enables, 24 bits of dither, 48 of taps), held in 14
  copies: the shadow, held, pending, active and group sets of ``u_regs``, the middle stage of ``u_feed`` and
  one port register per tile, 1,064 flops. At order 4 a set is 60 bits.
* Rotation muxes. The read rotation of ``u_feed`` selects one of eight 64-bit bank words for each tile,
  an 8:1 mux of 512 bits, and it makes nearly all of the unit's 4,900 logic cells. The write rotation of
  ``u_in_stage`` (a 4:1 mux of 512 bits) takes about 2,600 cells, the rotation of ``u_out_stage`` with its
  forced code 8 about 1,500, and the bank word select of ``u_collect`` about 1,900.
* Netlist buffers. Synthesis writes 1,739 buffers where one wire drives several ports. Placement removes
  most of them, so the units' final counts are about 6% under their synthesized ones.

On the final layout 10,246 cells stand beside the units.

* 4,204 hold buffers (``make hold-classes``): 881 on paths from the input ports, whose minimum input delay is
  0 ps from the mean clock arrival, 276 on scan shift paths into ``SI`` pins only, 89 on both kinds and 2,958
  on functional paths only. 2,093 of them are in place after the tree stage. The SRAMs' clock branches run
  ahead of the registers to meet the macro's input hold.
* 2,245 clock-tree cells, for 445 clock gates and the two SRAM branches.
* 2,006 repair buffers for slew, capacitance and setup, and 951 port buffers.
* 840 tie cells, 768 of them on the SRAMs' write masks. ``nsq_sram_2p`` ties ``wmask_in`` high, which
  synthesis maps to one tie per wrapper and placement to one tie per pin.

Scan replacement keeps the flop count and adds 0.073 um2 to every flop (SDFHx1 in place of DFFHQNx1),
515 um2 at the top and 147 um2 in the tile. That is more than the units' net growth in area from synthesis
to the final layout, since the removed netlist buffers give some of it back.

Planned sizes
-------------

The sizes from here on are those of order 6, as built. Figures of the final layout include the cells that
the layout flow adds.

.. list-table::
   :header-rows: 1
   :widths: 28 20 24 28

   * - Item
     - Estimate
     - rebuild-9, order 6
     - Planned
   * - Tile, synthesized
     - -
     - 19,151 cells, 2,431 um2
     - 19,200 cells
   * - Tile, final
     - 23,000 cells at 0.11 um2
     - 20,303 cells, 2,753 um2
     - 20,300 cells, 2,750 um2
   * - Tile outline
     - 4,360 um2, 52 by 83 um
     - 56.592 by 89.640 um, 5,073 um2, routed at 57.4%
     - 56.592 by 89.640 um, 5,073 um2, routed at 58%
   * - Top without the tiles, synthesized
     - -
     - 28,156 cells, 3,898 um2
     - 28,200 cells
   * - Top without the tiles, final
     - 17,000 cells
     - 36,783 cells, 5,649 um2
     - 36,800 cells, 5,650 um2, of which 4,200 hold buffers
   * - Design, final
     - 201,000 cells
     - 199,207 cells
     - 199,200 cells

Rebuild-3 (commit 2739010), which these tables counted before, had a tile of 21,050 final cells in a 54.864
by 86.4 um outline and a top of 27,088 synthesized and 39,687 final cells, 7,772 of them hold buffers. The run
records from rebuild-4 on give the changes in between.

At order 4 the tile would be about 14,500 cells synthesized, and the top about 450 cells smaller, for the
16 tap bits fewer in each of the 14 coefficient copies.

Registers that may serve no function
------------------------------------

A reading of the RTL against the cell table found these candidates. None is removed yet, because each
removal needs a proof (an equivalence or an assertion in the bench) that the copies always hold the same
value, and a rebuild of both levels.

* ``nsq_tile_feed``: both slot feeds register the same ``coef_taps`` (48 flops each), about 96 cells a tile.
* ``nsq_collect``: four enable stages keep eight copies per tile of values that the tiles' lockstep makes
  equal, 112 flops where 16 would do.
* ``nsq_regs`` and ``nsq_feed``: ``group_dither`` and ``group_taps`` (72 flops) only load ``coef_middle``
  one cycle later, while the active set is stable.
* ``nsq_in_stage`` holds 8 copies of ``beat_address`` and ``nsq_out_stage`` 4 of ``carry_address``. These
  are probably kept on purpose beside each bank, for the SRAM hold plan.

Reference model and vectors
===========================

``model/nsq_model.py`` implements the engine arithmetic, the LFSRs, the block schedule and the
round rule at transaction level. ``model/make_cases.py`` reads ``NSQ_ORDER`` from ``nsq_pkg`` and
writes the vectors of every case in ``tests/cases/cases.toml`` into ``tests/cases/NAME/``
(``in.hex``, ``out.hex`` and ``sets.hex``). Line b of ``out.hex`` is the output beat of input beat b,
and it is paired at the port with input beat b+100. Samples after the last input beat of a case
are taken as zero under the case's last set, so a testbench that flushes a case with zero beats
can check every line. ``python3 model/make_cases.py --check`` regenerates the vectors into a
scratch folder and fails if the committed ones differ. ``python3 -m unittest discover model``
runs the model's hand-worked cases.

RTL freeze
==========

The RTL is frozen at commit 3c8a83a, after the first full pass to GDS. The last changes before it
came from that pass: the four-state reset simulation of the netlists showed a loop without a
constant in the commit crossing (design review case R3-1), and the review of its fix gave R3-2
and R3-3. From here on an RTL change needs a reason from a report, a review or a failing test,
named in its commit message.

Changes after the freeze:

* 2d917a8 arms the RTL's assertions only after a reset has been seen.
* 2739010 puts the register file's shadow set behind one clock gate per field.
* 56982fd and b78e817 load zero into a disabled rail's input lanes (run power-breakdown-1).
* 326d348 loads zero once into the feed's capture lanes of a rail that no group reads (run
  power-breakdown-2), checked by ``make sims-capture``.
* f91c8b4 puts the register file's held and pending sets behind clock gates of their own (the gating
  check of rebuild-6).

* dccac1a adds a root gate per polarization in the tile, under which sit the lane and engine gates,
  the rails' valid flags and the engines' tap masks. The reason is rebuild-9's power breakdown
  with Y off: 1.613 mW in the tiles' tree between the root and the slot and rail gates, and
  3.967 mW in the shared tree below the gates, both running as at full load. An earlier form was
  withdrawn after review (*Wharfe-NSQ design review*, case R4-1). This one keeps every enable flop
  on the ungated clock and loads the pin, as R4-1 asks, and ``make sims-roots`` checks it.

The next changes come from a power analysis of release 1.0.1's final netlists in the
one-polarization run (85.676 mW against 143.192 mW at full load, 59.8%), which ranked what still
switches with Y off. Each figure is that analysis' estimate or measurement on release 1.0.1.

* 7646194 lets a disabled rail's collect lanes reload code 8 only until one first word has passed,
  where they had reloaded on every block (44 edges per Y lane flop in the one-polarization window).
* 8968a8f and 8a65acf put one gate per polarization above the lane gates of the feed, the collect,
  the output stage and the input write lanes. The tree branches above the Y lane gates drew
  0.521 mW, and branches shared by X and Y lane gates 1.595 mW.
* 346ac51, 3665e57, d4dacff and af4e997 copy the rotation and write selects of the feed, the input
  stage, the collect and the output stage per polarization. The Y cones and the Y share of their
  select buffers drew 0.99, 0.26, 0.14 and 0.16 mW with the Y lanes held.
* e86847a gates the sequencer's start registers (35 flops) and the collect's write plan addresses
  (56). With the collect's selects, which d4dacff puts behind gates, these registers had drawn
  0.21 mW of flop power on the free clock at full load.

Known weaknesses of the frozen RTL:

* Some tile inputs reach logic and clock-gate enables before any register. ``feed_slot`` drives
  the settings gate's enable through three gates, and ``rst_core_n`` reaches the tap enable registers through logic, so
  these ports use up to 200 ps of the 455 ps input budget inside the tile. They meet timing, but
  they depart from the rule that every gate enable is a flop output.
* 564 of the top's flops stay on ungated clocks in rebuild-7, and 452 of 7,147 in the tree-stage
  database of e86847a (collection, sequencer, feed and output stage control, the register file's
  handshake and synchronizers), which leaves 93.7% behind gates. Most of them are address, lane and
  step registers of the traffic pipeline, and the collect's lane enable stages.
* The polarization gates of the input stage and the collect leave ``in_valid`` and ``code_valid``
  out of their enables, so they stay open while a rail of their polarization is in use, busy or
  not. Only a polarization out of use gains from them.
* A polarization gate drives the lane gates of its unit across the die, so its clock arrives well
  ahead of its registers. On the first tree built with these gates the collect's Y gate missed its
  enable setup by 80 ps at SS and 18 of its lane gates by up to 33 ps. The Y gate cannot be hung
  later, because a scan chain's first register sits below it. The late-gate step now leaves a gate
  below another gate in place (a branch of its own would bypass the gate above), and timing repair
  closed what was left, to +1.3 ps of setup after the tree stage.
* The pending set's gate enable is the compare of the synchronized toggle with the capture flag,
  one gate after two flops, and the held set's is decoded from the register port's pins like the
  shadow set's.
* The shadow set's gate enables are decoded from the register port's pins in the cycle of the
  write, not taken from a flop. The 2.5 ns budget on those pins leaves half of the ``clk_cfg``
  period for the decode.

Known weaknesses of the flow
============================

* KLayout's stream names a via cell after the via, and a merge joins cells of one name. In int-3 the top's
  ``VIA_VIA56_3_2_66_58`` was taller than the tile's, and signoff's lvs and drc failed on the tile inside the top's
  GDS. The tile's GDS for the top now carries its own cells under its name (d0bc7f8). The standard cells of the
  kit are still merged from both files (read so in rebuild-9 and int-3), where each cell is drawn alike.
* The tree stage judges clock slew on placement parasitics, which read below the routed figure: int-3's input lane 3
  leaves read 64 ps at SS on placement parasitics and 65.6 ps at TT once routed. The slow-net step now also moves a
  driver to its loads (a6acde7), but no check before detailed routing reads clock slew at TT.

* The flat timing check counts port budgets from the top's own reference register, as signoff and the top's
  Liberty do. On rebuild-7 it read ``in_valid``'s hold at FF at +0.2 ps where signoff read -1.2 ps, so it does
  not stand in for signoff's hold.
* The top's hold repair takes the tiles' early delays 2 points under the SDC's derate, because the flat check
  had read a tile's output 4.3 ps earlier than the tile's fast view gives it (rebuild-6).
* The ECO routes the whole top again whenever a cell changes. That lengthened three port nets over the slew
  limit in rebuild-7, and an incremental route of the changed nets stopped on DRT-1231 in a probe (rebuild-6).
  Global route now splits the long nets of input ports and macro outputs, and the swap stage after the ECO takes
  the drivers of pins over the ECO's slew margin, and the clock buffers of port registers past the tree stage's
  window, to their SLVT twins, which keep the wires. A miss that no swap mends stays: the stage cannot resize,
  move or add a cell without a new route. In rebuild-10s it took one pin from 326.0 to 313.1 ps of slew and input
  lane 2's port registers from +44.8 to +36.3 ps of their mean at SS, where the output stage's early registers
  (-36.2 ps) bound what a further swap can gain; signoff read 43.0 ps of port skew against 44.4 ps.
* The flow's own extraction keeps ``/`` as the SPEF divider, so the ECO and final stages lose the parasitics of
  cloned clock-gate nets whose names hold a plain ``/`` (STA-1650 warnings). The hand-off SPEF and signoff's
  extraction read with every name found.
* The top's shift SDC holds ``scan_en`` at the port, which OpenSTA does not pass through an ``ICG`` cell's
  test enable, so the hand-off writes the shift SDC with the enable held at the pins instead
  (*Wharfe-NSQ hand-off views*, section Notes on each view).
* Signoff's clock-slew figure reads register clock pins only. On rebuild-9's final top with its SPEF, 56 other
  clock-tree pins were over 60 ps at TT: the 16 clock gates of the west SRAM branch (124 to 166 ps), the clock
  pin of ``u_tile[6]`` (137 ps), the tree root's input (103 ps) and leaf buffer inputs on level-3 nets (up to
  149 ps). The top's tree stage now gives each SRAM bank row and each far tile a buffer of its own and each clock
  port a buffer beside its pin (top-cts-12). On global-route parasitics that left 18 such pins, the tree root's
  input at 121 ps the worst. In the tile's tree of tile-cts-3 one buffer input reads 60.9 ps at TT. No own check
  reads these pins, since the SDC sets no slew limit on clock paths.
