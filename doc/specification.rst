Stixel engine specification
===========================

The stixel engine finds, for every bin column of a half-resolution disparity
image, the top of the obstacle that stands on that column's foot. Each pixel
votes on how well its disparity matches the foot disparity, the votes are
summed into 4 x 4 bins, and a dynamic program across the 480 bin columns trades
the data cost of each candidate top against a jump penalty to the previous
column. After the last column a trace-back through the stored back-pointers
gives one top bin per column, which leaves on the result stream.

The block is one flat level, ``stixel``, in the ASAP7 kit at 891 MHz. What is
seen at its ports and registers is given in the interface document (Stixel
engine interface). This document gives the function, the structure, the
schedule and the physical plan, and it is the reference for the bit-exact model
in ``model/``. It covers revision 1, the RTL of release 1.0, and revision 2,
which differs only as section Revision 2 gives.

Frame geometry
--------------

A frame is 1920 x 1024 disparity pixels of 8 bits, where 0 marks an invalid
pixel. A bin is 4 x 4 pixels, so a frame has 480 bin columns ``u`` of 256 bins
``v``, with bin 0 at the bottom of the image.

A column arrives as 128 beats, bottom up. Beat ``k`` of a column carries 32
pixels: the 4 pixel columns of the bin column and 8 rows, so it holds bin
``2k`` (bits 0 to 127) and bin ``2k+1`` (bits 128 to 255). Pixel ``p = 4*r + c``
of a beat, with row ``r`` counted upward and column ``c`` from the left, is
``disp_tdata[8*p +: 8]``.

Each column is preceded by its foot word, which gives the foot bin ``f``, the
foot disparity ``D``, the column index ``u`` and the frame number ``n``.

Function
--------

All arithmetic below is on unsigned integers unless a value is called signed.
``sat(x, w)`` is ``min(x, 2**w - 1)``. The configuration values (``tol_gain``
and so on) are the fields of the configuration copy that the frame uses; the
register fields are listed in the interface document.

Vote
~~~~

The column parameters derive eight tolerances from ``D``::

    step   = (D * tol_gain) >> 8                       8 bits
    tol[i] = sat(tol_offset + (i + 1) * step, 8)       i = 0 .. 7

A pixel of disparity ``d`` votes::

    vote = 0                                           if d == 0 or D == 0
    vote = count of i in 0..7 with |d - D| <= tol[i]   otherwise

A vote is 0 to 8. An invalid pixel never votes, and a column whose foot
disparity is 0 (free space found no ground) gets no votes at all, so its data
cost below is the pure miss term and its top settles at the foot unless the
jump penalty pulls it elsewhere.

Bin sums and prefix sums
~~~~~~~~~~~~~~~~~~~~~~~~

``V[v]`` is the sum of the 16 votes of bin ``v`` (0 to 128, 8 bits).
``P[v] = V[0] + ... + V[v]`` is the prefix sum (at most 32,768, 16 bits).
``S = P[f - 1]`` is the sum below the foot, taken as the running sum before
``V[f]`` is added, so ``S = 0`` when ``f = 0``.

Data cost
~~~~~~~~~

For each candidate top bin ``t`` (0 to 255) the data cost counts the votes
missing between the foot and the top, and the votes found in a window of
``WINDOW = 16`` bins above the top::

    if t < f:
        dc(t) = 65535
    else:
        below = P[t] - S                               16 bits
        miss  = 128 * (t - f + 1) - below              16 bits, at most 32,768
        high  = min(t + 16, 255)
        above = P[high] - P[t]                         12 bits, at most 2,048
        dc(t) = sat(miss + dc_above_weight * above, 16)

A candidate below the foot carries the largest data cost, 65,535. The window
is cut at bin 255, so a top near the image's upper edge sees a shorter window.

Jump penalty
~~~~~~~~~~~~

The penalty of a jump of ``j`` bins (0 to 15) between column ``u - 1`` and
column ``u`` falls when the foot disparity steps, because a step in ``D``
usually means that a different object stands on the new foot::

    dD     = |D(u) - D(u - 1)|
    weight = max(pen_min_weight, 16 - min(dD, 16))     5 bits
    pen[j] = sat(min(pen_limit, (j * pen_slope * weight) >> 4), 12)

``pen_limit`` truncates the linear penalty. The table of 16 entries is
computed once for each column.

Recursion
~~~~~~~~~

The band half-width ``B`` is the package parameter ``BAND`` (11 to 15). Costs
are 20 bits wide. Column 0 has no predecessor::

    C(0, t) = dc(0, t)

For columns ``u`` from 1 to 479, with ``m(u - 1)`` the least cost of column
``u - 1``, the previous costs are first normalized::

    N(x) = C(u - 1, x) - m(u - 1)                      20 bits

and each bin ``t`` then takes the best of the ``2B + 1`` neighbours ``t + k``
that lie within 0 to 255::

    s(k)    = N(t + k) + pen[|k|]                      21 bits
    best    = min over k of s(k)
    C(u, t) = sat(dc(u, t) + best, 20)
    ptr(u, t) = k* + B                                 5 bits

where ``k*`` is the ``k`` that gave ``best``. Ties go to the smallest ``|k|``
and then to the negative ``k``. A neighbour outside bins 0 to 255 never wins.
The least cost ``m(u)`` of each column is the minimum of ``C(u, t)`` over all
``t``.

Trace-back
~~~~~~~~~~

The trace-back starts at the bin of the least cost of column 479, the lowest
such bin on a tie, and walks the pointers down to column 0::

    top(479)   = lowest t with C(479, t) == m(479)
    top(u - 1) = top(u) + ptr(u, top(u)) - B           for u = 479 .. 1

One result word leaves for each column, column 479 first, and the word of
column 0 carries ``res_tlast``. A pointer always leads to a bin within 0 to
255, so the walk never leaves the column.

Revision 2
~~~~~~~~~~

Revision 2 differs from revision 1 in two things: the frame number in the
result word and the value of the ID register, which lets software tell the
revisions apart (interface document, section Registers). Every result word
of a frame carries the frame's number ``n`` in bits 23 to 17. It is taken
from bits 31 to 25 of the frame's column 0 foot word, which agree with
``disp_tuser[7:1]`` of its first beat. Bits 31 to 24 stay zero, and the word
of column 0 carries the same number as the word of column 479. The braking
path uses the field to tie each result to its image.

The number cannot change while a word is held on the result stream. The
reader takes it into its frame register when the frame starts with its
column 0 foot word, and the trace-back puts it into every word it sends, in
the skid register too. The next frame's column 0 foot word can only be taken
after the frame's last word has left, because ``foot_ready`` stays low from
the foot word of column 479 until then (section Schedule), so frames never
overlap on the result stream.

Bits 31 to 25 of the foot words of columns 1 to 479 are reserved and
ignored. Neither revision checks them, and a foot word of column 1 to 479
with another number there is accepted as usual.

Widths and saturation
~~~~~~~~~~~~~~~~~~~~~

=================  =====  =================================================
Value              Bits   Range and saturation
=================  =====  =================================================
vote               4      0 to 8
bin sum ``V``      8      0 to 128
prefix ``P``       16     0 to 32,768
``dc``             16     saturates at 65,535, which is also the below-foot cost
``pen``            12     limited by ``pen_limit``, then at 4,095
``N``              20     never negative
``s(k)``           21     no saturation
``C``              20     saturates at 1,048,575
pointer            5      ``k + B``, 0 to ``2B``
=================  =====  =================================================

Units
-----

The input pipeline takes column ``u + 1`` into votes and prefix sums while the
recursion runs the dynamic program over column ``u``, whose prefix sums are
already stored. The trace-back runs after the last pass of the frame.

============================  ==============================================================
Unit                          Work
============================  ==============================================================
``stx_column_reader``         Skid buffers on both input links, beat, column and frame
                              counters, framing checks and resynchronization, and the
                              per-column handshake that waits for the foot word
``stx_column_params``         The tolerances and the penalty table of a column
``stx_vote_lane`` (x32)       The vote of one pixel
``stx_bin_accumulator``       Two bin sums a beat, the prefix sums, one prefix word written a
                              beat, and the sum below the foot
``stx_data_cost``             The data cost of two candidate tops a cycle, from the prefix
                              words of the column in bin order
``stx_recursion``             Pass control, the band window over the previous costs,
                              normalization, cost writes and the least cost of the column
``stx_recursion_lane`` (x2)   One bin: 2B + 1 sums of cost and penalty, their minimum with
                              its index, the data cost added and the back-pointer
``stx_pointer_store``         Ten pointer SRAMs as five bit-planes of two groups, the staging
                              register of each plane and the trace-back read multiplexers
``stx_traceback``             The pointer walk and the result stream
``stx_regs``                  AXI4-Lite slave, configuration, status and counters
``stx_reg_clock``             The register clock gate
``stx_clock_gate``            Wrapper of the kit's clock-gate cell
``stx_sram_256x256``          Wrapper of ``fakeram7_256x256``
``stx_sram_128x64``           Wrapper of ``fakeram7_128x64``
============================  ==============================================================

The foot bin, the sum below the foot and the penalty table of a column travel
with its prefix sums in a two-entry set indexed by the column's parity, which
ping-pongs with the prefix SRAMs. The recursion loads its entry when the pass
starts, because by then the input pipeline is already working on the next
column.

Memories
--------

=============  ====================  ==========================================
Instances      Macro                 Contents
=============  ====================  ==========================================
10 pointer     ``fakeram7_256x256``  Plane ``k`` of group ``g`` holds bit ``k`` of
                                     every bin's pointer for the columns of
                                     parity ``g``, at address ``u >> 1``. Bit
                                     ``t`` of a word belongs to bin ``t``.
2 prefix       ``fakeram7_128x64``   Prefix sums of the columns of one parity.
                                     Word ``w`` holds ``P[2w]`` in bits 15 to 0
                                     and ``P[2w+1]`` in bits 31 to 16.
2 cost         ``fakeram7_128x64``   Costs of the columns of one parity. Word
                                     ``w`` holds ``C(2w)`` in bits 19 to 0 and
                                     ``C(2w+1)`` in bits 39 to 20.
=============  ====================  ==========================================

The kit's SRAM has no write mask, so the pointers of a column are gathered in
a 1,280-bit staging register, 256 bits for each plane, and the five words are
written in one cycle after the pass. Column 0 has no pointers. Addresses 240
to 255 of the pointer SRAMs are never used.

Each SRAM has one port, reads in the cycle after its address, and returns the
old word when a word is written. No prefix SRAM is ever read and written in
one cycle, and this is checked by an assertion. The RTL never relies on the
read data of a cycle in which the chip enable was low. The SRAM wrappers hold
every chip enable low while ``scan_en`` is high, so that shift patterns do not
disturb the memories.

The kit gives the SRAMs a typical Liberty view only, so every timing figure
that rests on them is an estimate. Sign-off derates them by 10%. Their
behavioural models are our own (``sim/``), because the kit's model ORs a
written word into the old one and ``fakeram7_128x64`` has none.

Schedule
--------

======================================================  ======================
Event                                                   Cycles
======================================================  ======================
Input of a column, after its foot word                  128 beats plus at most
                                                        4 for the handshake and
                                                        parameters
Recursion pass of a column                              128 reads, 8 more for
                                                        the band's lead, at
                                                        most 8 of pipeline
Read of the last band word to the write of the cost     at most 8
Trace-back step                                         at most 4, planned at 2
======================================================  ======================

A column's input may start (its foot word is accepted) when the prefix SRAM
of its parity has been released by the pass two columns earlier. The input
has ended when its last prefix word is written, not when its last beat is
accepted, because the prefix SRAM has one port. A pass starts when the input
of its column has ended and the previous pass, with its pointer write, has
ended. The pass then reads prefix word ``w`` and cost word ``w`` of the
previous column together, for ``w`` from 0 to 127, and the new cost word
``w`` needs previous cost words up to ``w + 8``.

The column period is therefore the pass length, about 146 cycles, against a
limit of 160. A frame takes about 480 x 146 + 150 + 480 x 2 = 71,200 cycles
against the limit of 80,000 (90 us at 891 MHz, the braking path's allowance).

The foot word of column 0 of a frame, and so the frame's first beat, waits
until the core is idle: the previous frame's trace-back has sent its last
word, no pass runs and no column is queued. Once the foot word of column 479
is accepted, ``foot_ready`` stays low until that frame's trace-back has ended.
This keeps the configuration copy, which is taken when the foot word of
column 0 is accepted, unchanged for the whole frame including its last pass.

The bench measures three figures on its full-rate workload run:

==========================  ==========================================================  ======
Figure                      Meaning                                                     Limit
==========================  ==========================================================  ======
``column_cycles``           Most cycles between the first beats of two columns of one   160
                            frame
``frame_cycles``            Cycles from the first beat of a frame to the handshake of   80,000
                            its last result word
``traceback_step_cycles``   Most cycles between two result words of one frame, with     4
                            ``res_tready`` high
==========================  ==========================================================  ======

Framing and resynchronization
-----------------------------

The reader keeps the expected column index and frame number. The following are
mismatches:

- a foot word whose column index is not the expected one,
- a beat with ``disp_tuser[0]`` set that is not beat 0 of column 0, or beat 0
  of column 0 without it,
- ``disp_tlast`` on any beat but 127, or beat 127 without it,
- beat 0 of column 0 whose frame number (``disp_tuser[7:1]``) differs from the
  frame number of the accepted column 0 foot word.

On a mismatch the current frame is abandoned. Its running pass ends, its
queued column is discarded, and it gets no trace-back and no result words.
The reader then drops foot words until one for column 0 and beats until one
with ``disp_tuser[0]`` set. The word or beat that caused the mismatch is kept
if it is such a start. While dropping, each link stops at a held start, so a
start is never overtaken. When both starts are held and their frame numbers
agree, the new frame starts once the core is idle.

When the two held starts carry different numbers, the reader drops one of them
in the first cycle in which both are held, and that link drops on to its next
start. Dropping a held start is not a mismatch and is not counted.

The first such decision after a mismatch or a core reset goes by position: the
start that came earlier in its own stream is dropped. To tell which, the
reader counts the columns that each link has passed since the last frame
began. A foot word counts one column on the foot link when it leaves the
reader's input register, accepted or dropped, and a beat with ``disp_tlast``
counts one on the beat stream in the same way, so a held start counts only
once it is dropped or its frame begins. A frame begins with its column 0 foot
word counted and no beat column. After a core reset, each link counts from its
first start on, because the words ahead of it may belong to different frames
on the two links. The start on the link with the lower count is dropped, and
the beat start on equal counts, so the first decision after a core reset, with
both counts at 0, always drops the beat start. The difference of the two
counts is kept as an 11-bit signed number, which is far more than one decision
needs. A decision that drops the start which caused the mismatch is not
counted as one, because that start may be a stray, so the decision after it
again goes by position.

The counts cannot tell links that are whole frames apart, so every later
decision before the next frame begins goes by number, as in release 2.0: the
foot start is dropped when ``(beat_frame - foot_frame) mod 128`` is 1 to 63,
and the beat start otherwise. With frames numbered one up this drops the
older frame. With other numbering a later decision is a guess and can cost
further frames. Frame numbers need not go up by one for the first decision,
which compares them only for equality, but each frame's number must differ
from those of the two frames before it, since a start cannot be told from
another frame's start with the same number.

Some cases, worked through with the rule:

- A stray start (a beat with ``disp_tuser[0]`` set, or a foot word with column
  index 0, in the middle of frame ``n``) is found as a mismatch and held, and
  the other link drops to the start of frame ``n + 1``, at the end of frame
  ``n``. The stray start lies at a lower count, by one column when it is in
  the last column, so it is dropped. Frame ``n + 1`` and
  every later frame are processed, whatever the numbers, and only frame ``n``
  is lost.
- A stray start that carries the number of frame ``n + 1`` cannot be told from
  that frame's start. It pairs with frame ``n + 1``'s start on the other link,
  and the frame so formed is abandoned at its first mismatch. The next
  decision by position drops the start of frame ``n + 1`` that is left, so
  frame ``n + 1`` is lost as well. Frames from ``n + 2`` on are processed,
  whatever the numbers.
- A core reset after a frame's column 0 foot word was taken and before its
  first beat leaves the beat stream a frame behind. The beat stream holds the
  old frame's first beat and the foot link, after dropping columns 1 to 479,
  the next frame's start. Both counts are 0, since each link counts from its
  first start, so the beat start is dropped, and both links resume with the
  next frame. A second reset while the foot link drops works out the same way.
  One that comes once the beat stream drops the old frame also clears the held
  start of the next frame on the foot link, so that frame is lost too, and
  both links resume with the frame after it.
- A link that leaves out whole frames is a whole number of frames off the
  other at equal counts. The later decisions find the common frame by number
  when frames are numbered one up, at a cost of up to two frames more than
  those left out.
- A frame that a source cuts short after some of its words or beats costs only
  itself, since both links then drop to the next frame's start. A frame whose
  foot words come right after a core reset while the beat stream leaves it out
  entirely costs the next frame as well when frames are numbered one up, and
  can cost more with other numbering.

After a core reset the reader starts in this dropping state too. A reset is
not counted. Each mismatch is counted once in ``RESYNC_COUNT``, however many
words and beats are dropped after it.

Clocks, resets and modes
------------------------

=============  ========================================  ==========================  =======================
Clock          Source                                    Period                      Used by
=============  ========================================  ==========================  =======================
``clk``        port ``clk``                              1,122 ps in ``func``,       everything but the
                                                         10 ns in ``shift``          register file
``reg_clk``    ``clk`` through the register clock gate   2,244 ps in ``func``        AXI4-Lite slave and
                                                                                     register file
=============  ========================================  ==========================  =======================

The register clock is ``clk`` passed through a clock-gate cell on every second
cycle, so both domains hang on one clock root and every path between them is
an ordinary synchronous path. The ECU's clock unit drives ``reg_phase`` high in
the core cycle that ends at each register-clock rising edge, and low in the
other. The port drives the gate's enable directly, so the gate's own latch
samples it and ``reg_clk`` rises at the same core edge as the ECU's register
clock. An RTL assertion checks that ``reg_clk`` rises only at a core edge that
ends a cycle with ``reg_phase`` high. The gate's test enable is ``scan_en``, so
in shift mode ``reg_clk`` is ``clk``.

An event from the core to the register file (a mismatch or a finished frame)
is a pulse exactly two core cycles long, so that exactly one register-clock
edge samples it whatever the phase. When ``rst_n`` falls in the cycle that
finds a mismatch, or in the cycle at whose end a frame's last result word
leaves, the reset cuts its pulse to the next cycle alone, which the register
clock samples only if ``reg_phase`` is high in it. The core never raises the same event in
two cycles closer than four apart.

Both resets are synchronous and active low. ``rst_n`` resets the core's control
state, and the core registers its own copy for the fan-out. ``reg_rst_n``
resets the register file to its defaults and the AXI4-Lite interface, and
``reg_phase`` must keep toggling while it is low. Datapath registers carry no
reset. No port accepts a transfer while the logic behind it is in reset: each
core ready output is the AND of its flop, the raw ``rst_n`` and the registered
copy, so it is low in the reset cycles and in the cycle after, and each
AXI4-Lite ready output is the AND of its flop and the raw ``reg_rst_n``.
``res_tvalid`` is the AND of the trace-back's output flop and the inverse of
the registered copy, so that no result word leaves while the core is held in
reset: it is low from the cycle after the first edge that samples ``rst_n``
low to the first cycle after ``rst_n`` rises. A word offered in the first
cycle with ``rst_n`` low still leaves at the edge that ends it, the edge at
which the core's reset begins, and the trace-back takes it as sent. The
trace-back is reset by the same copy, so a handshake that the gate hides
changes no register that outlasts the reset.

The core takes a copy of every configuration register when it accepts the
foot word of column 0, and that copy resets to the register defaults. After a
resynchronization the column 0 foot word is already held, and the copy is
taken at the edge that ends the cycle in which the frame starts, when both held
starts match and the core is idle. A register write, or a register reset alone, therefore changes nothing before
the next frame, and then applies to all of it.

=========  ===========  ===========================================================
Mode       ``scan_en``  Use
=========  ===========  ===========================================================
``func``   0            Normal operation at 891 MHz
``shift``  1            Scan shift at 100 MHz through 16 balanced chains, both
                        resets held inactive, SRAM chip enables held low
=========  ===========  ===========================================================

Capture is not a sign-off mode.

Timing plan
-----------

The period is 1,122 ps. At SS, 0.63 V, 100 C, after 34 ps of uncertainty, 5%
OCV and the flop's own clock-to-output and setup, about 950 ps of logic and
wire remain in each stage. An SRAM read takes about 240 ps of that with its
10% derate. The recursion lane is the critical unit. Its pipeline is:

=====  ==================================================================
Stage  Work
=====  ==================================================================
0      Read of previous cost word ``w + 8`` and prefix word ``w + 8``
1      Normalization of the read costs into the band window
2      The 2B + 1 sums of cost and penalty
3-5    The minimum over 2B + 1 sums with its index, two compare levels
       and a little more a stage
6      The data cost added and saturated
7      Cost write and pointer staging
=====  ==================================================================

So the cost of bin pair ``w`` is written 7 cycles after the last band word is
read, within the limit of 8, and ``stx_recursion`` asserts it. Every input port
is registered near the west edge and every output leaves from a flop, so that
a port path holds only its buffers and wire.

The port budgets, counted from the mean clock arrival at the registers, are
560 ps each way on the disparity stream, 450 ps on the foot link, 500 ps on the
result stream, 1.2 ns on AXI4-Lite, 400 ps in on ``rst_n`` and 800 ps in on
``reg_rst_n``. Every other port, and every port in shift mode, gets half its
clock's period. The reset budgets are tighter than half a period because each
reset gates its domain's ready outputs within the cycle: 400 + 560 + 34 ps
leaves 128 ps for the gate and wire from ``rst_n`` to ``disp_tready``. No
path runs from ``rst_n`` to ``res_tvalid``: it would have 1,122 - 400 - 500 -
34 = 188 ps from ``rst_n`` on the west edge to ``res_tvalid`` on the south
edge, about 195 um apart, across a layout whose pins and cells are fixed, so
``res_tvalid`` is gated by the registered copy alone.

Each flow stage carries a setup margin that must cover the next stage's loss.
We start with 15% of the period at synthesis, 8% at placement, 5% after the
clock tree and 3% at global route, and correct them from measured losses in
the run records.

Size and floorplan
------------------

At ``BAND = 15`` we expect about 47,000 cells, most of them in the two
recursion lanes, the band window and the pointer staging. The macros take
29,375 um2 (10 x 33.25 x 84 and 4 x 16.72 x 21.6). With about 6,500 um2 of
standard cells, 53% starting utilization of macros and cells gives a core of
about 67,700 um2, or about 291 x 233 um at 1.25:1 with the long side east to
west. The outline is fixed at RTL freeze from the first synthesis.

The RTL is frozen at commit 0d9a90c. The outline at freeze is a die of
291.816 x 234.360 um (68,390 um2) around a core of 287.496 x 230.040 um,
53.01% utilized by macros and cells at the start of placement, as the first
routed run (run 005) built it. After freeze an RTL change needs a reason from
a report, a review or a failing test.

Data enters on the west and leaves on the south, and the pointer store takes
most of the area, so the floorplan has three regions:

- A west strip holds the input pins, the skid buffers, the 32 vote lanes and
  the bin accumulator. Pins of ``disp_tdata`` bits 0 to 127 lie on the
  southern half of the west edge and bits 128 to 255 on the northern half, so
  each bin's adder tree sits beside its own pins. The strip takes the width
  that the five SRAM columns leave, at least 40 um.
- The ten pointer SRAMs form five columns of two. The even group lies in a row
  along the north edge and the odd group along the south edge, and column
  ``k`` is plane ``k``. Every SRAM pin is on the macro's west edge, with the
  read data at the low end. The north row keeps the kit's orientation and the
  south row is mirrored about the x axis, so in both rows the read pins face
  the middle band. Each SRAM has a channel of about 12 um on its west side for
  its plane's staging register and first read multiplexers.
- A middle band between the rows holds the keep-out, the four small SRAMs,
  the recursion lanes, the data cost, the trace-back and the control.

The keep-out for the chip's process and thermal monitor is 30 x 30 um,
centred a third of the core width from the west edge at mid-height. No cell
or macro lies inside it, and M1 to M5 are blocked over it.

Signals route on M1 to M7, and M8 and M9 carry only the power mesh, which is
fed through M9 supply pins. Static IR drop is held to 2.5% on each rail in
both modes, with 2 mW for each 256x256 SRAM and 1 mW for each 128x64 SRAM.

Clock tree
----------

The SRAM clock pins are hung on the flops' tree rather than on a separate
macro tree, so that SRAMs and flops see the same latency. Synthesis inserts
clock gates on register enables, and the tree builder gives them a macro tree
of their own in clusters of at most four within 20 um. A ``BUFx16f`` at the
``clk`` pin drives the trunk to the tree's root and, through two ``BUFx12``,
the register clock gate beside the pin. ``BUFx12`` stages after that gate
bring the mean of ``reg_clk`` to within 15 ps of that of ``clk`` at SS when
the tree is built (six stages in run 018, 490.5 ps against 480.9 ps). After
routing ``reg_clk`` comes later, as the table below shows.

``make clock-measure`` on run 018's databases gives these figures for release
1.0's tree on the final database. They agree with sign-off's
``clock_arrival`` and skew figures within 0.9 ps.

====================================  ========  ========
Figure (func mode)                    SS        FF
====================================  ========  ========
``clk`` mean, 6,489 registers         472.5 ps  274.9 ps
``clk`` earliest register             409.3 ps  237.9 ps
``clk`` latest register               596.2 ps  350.1 ps
``clk`` skew                          186.9 ps  112.2 ps
``reg_clk`` mean, 143 registers       520.6 ps  293.5 ps
====================================  ========  ========

The tree holds 1,108 buffers of 280.4 um2 (837 ``BUFx12``, 263 ``BUFx16f``
and 8 ``BUFx4``) and 146 clock gates (``ICGx1``, 38.3 um2), with the register
clock gate apart.

A planned tree was tried in runs 019 to 021 (commit 2226571) and was not
released. It cut the tree buffer area to 97.8 um2, 65% less, and brought the
mean of ``clk`` at SS to 415.8 ps with 123.3 ps of skew. Its clock power was
5.23 mW against release 1.0's 3.54 mW, however, and its hold cells took
243.5 um2 against a target of 197.5 um2. The plan is in the specification of
commit 2226571, and its closing figures are in the run 021 record (Closing
run of the planned clock tree).

Scan
----

Every clock gate's test enable is ``scan_en``. Flops are swapped for scan
flops after the floorplan, and 16 balanced chains are stitched by placement,
with a lockup latch wherever a chain passes between the ``clk`` and
``reg_clk`` branches.
