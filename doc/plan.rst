Voltri-PIC plan
===============

Voltri-PIC is the two-stage parallel interference canceller of the NodeB
uplink receiver, placed three times in the ASIC, once per sector. It keeps the
last 512 chips of two receive antennas at two samples per chip and works
through them in windows of 128 chips. For each window it regenerates the
strong users' signal from the rake's first estimates, subtracts it from the
samples, and despreads the residual with each user's own part added back.
It then does the same once more with these better estimates. The second
stage's estimates leave as soft symbols, and its residual leaves as the cleaned
signal for the rake bank.

This is the specification. What is seen at the ports and registers is given in
the Voltri-PIC interface, and this document covers everything inside. The
faults found in review and their fixes are listed in the Voltri-PIC design
review.

Signal model
------------

Chips are counted in the frame (38,400 chips), and windows and symbols are
numbered as in the Voltri-PIC interface (section Receiver time). Because
38,400 = 75 x 512 = 150 x 256, the antenna-buffer address (chip mod 512) and
the code RAM address (chip mod 256) stay aligned with the frame.

A stream is one antenna and one sample phase, numbered ``s = 2a + p`` (a0p0,
a0p1, a1p0, a1p1). Finger ``f`` belongs to the stream of its antenna and of
its delay's parity, and its chip delay ``d`` sets which code chip meets which
sample. At receiver chip ``c`` of a pass over its stream, the finger meets
code row ``n = c - d``, which belongs to symbol ``floor(n / SF)``. A row with
``n`` below 0 belongs to the end of the previous frame.

The code chip of user ``u`` at frame chip ``c`` is the uplink long scrambling
code times the channelization code, as in 3GPP TS 25.213, Spreading and
modulation (FDD), section 4.3.2.2 (long scrambling sequences) and section
4.3.1.1 (channelization codes):

* ``x`` is a 25-bit sequence with ``x(0..23)`` the bits of the code number
  ``n`` (``x(0)`` its LSB) and ``x(24) = 1``, and
  ``x(i + 25) = x(i + 3) xor x(i)``.
* ``y`` starts with 25 ones, and
  ``y(i + 25) = y(i + 3) xor y(i + 2) xor y(i + 1) xor y(i)``.
* ``z(i) = x(i) xor y(i)``, and ``z2(i)`` is the xor of ``x(i + 4)``,
  ``x(i + 7)``, ``x(i + 18)``, ``y(i + 4)``, ``y(i + 6)`` and ``y(i + 17)``.
  Both restart at frame chip 0, with ``i = c``.
* The channelization bit is
  ``ch(c) = parity(bitreverse(k) and (c mod SF))`` over log2(SF) bits.
* The I bit is ``z(c) xor ch(c)`` and the Q bit is
  ``z(c) xor (c and 1) xor z2(c with bit 0 cleared) xor ch(c)``.

Bit 0 stands for +1 and bit 1 for -1, and the code chip is
``C = cI + j cQ``. A code RAM row holds all eight users for one chip, with
bits [2u+1:2u] = {Q bit, I bit} of user ``u``.

Arithmetic
----------

All values are two's complement. We use the unit q, a quarter of an input
LSB, inside the regeneration path, so that terms keep two fractional bits.
``>>>`` is an arithmetic shift (a floor), and ``satN`` saturates to N bits.

.. list-table::
   :header-rows: 1
   :widths: 24 46 30

   * - value
     - definition
     - width
   * - sample in q
     - ``y4 = y << 2``
     - 10 bits
   * - term of a finger and symbol
     - ``t = (sat12((ew * amp_i) >>> 11), sat12((ew * amp_q) >>> 11))``
     - 12 bits a component, q
   * - contribution at a chip
     - ``t * C = (tI cI - tQ cQ, tI cQ + tQ cI)``, sign selections
     - 14 bits, since +4,096 can occur
   * - pass sum
     - ``P``, exact sum over the pass's lanes
     - 18 bits at 24 lanes
   * - own-user sum
     - ``own``, exact sum over the lanes of the finger's user in the pass
     - 17 bits
   * - residual
     - ``R = sat16(Rin - P)``, with ``Rin = y4`` in the first regeneration
       pass of the stream in the stage and the stored residual in later ones.
       A copy pass writes ``R = y4``.
     - 16 bits, q
   * - despread input
     - ``x = sat12((R + own) >>> 2)``
     - 12 bits, LSB
   * - despread sum
     - ``z += x * conj(C) = (xI cI + xQ cQ, xQ cI - xI cQ)``, cleared at each
       symbol start and at each pass start
     - 20 bits, cannot overflow
   * - compensation of a segment
     - ``p = (h_i zI + h_q zQ + 2^15) >>> 16``
     - 16 bits
   * - carried sums
     - ``c1[u][m] += p`` in stage 1, ``c2[u][m] += p`` in stage 2
     - 20 bits, wrapping, cannot overflow
   * - stage-1 estimate, soft symbol
     - ``s1 = sat16(c1)``, soft symbol ``sat16(c2)``
     - 16 bits
   * - weighted estimate
     - ``ew = sat16((e * w) >>> 7)``, with ``w = w1`` in stage 1 and ``w2``
       in stage 2
     - 16 bits
   * - residual output
     - ``sat9(R >>> 2)``
     - 9 bits, LSB

A segment is the partial sum ``z`` of one finger for one symbol within one
pass. It ends at the symbol's last chip or at the window edge, whichever comes
first. The compensation rounds to nearest, which the section Word lengths
explains.

The estimate ``e`` behind a term is chosen as follows. In stage 1 it is the
rake estimate ``e0[u][m]``, or zero when the block has none, which
``MISSING_EST`` counts for each term request. In stage 2, a symbol that ends
within the window at every delay up to 63 (``m < m_low(u, wf + 1)``) uses
``s1``. Any other symbol runs past the window end, its stage-1 sum is not
complete yet, and it uses ``e0[u][m]`` (zero when absent, not counted). This
last rule is a known limit of the design. At SF 128 with a wide delay spread,
part of a finger's signal is never regenerated from a stage-1 estimate (R2-1 in
the Voltri-PIC design review).

A finger's delay or enable change takes effect at a window boundary, because
the window's scan reads the finger table once at its start. The carried sums
are kept by user and symbol, so they stay with the symbol when a finger
changes lane or stream. A delay change from ``d`` to ``d'`` makes the finger
see ``|d' - d|`` chips of the symbol that straddles the boundary twice (``d'``
larger) or not at all (``d'`` smaller), and the sums carry exactly that.

Units and pipeline
------------------

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - unit
     - module
     - contents
   * - sample writer
     - ``pic_sample_writer``
     - front-end capture, phase tracking, antenna-buffer writes, Gray-coded
       chip pointer and frame window index
   * - code generators
     - ``pic_code_gen``
     - eight scrambling generators with fast-forward, channelization codes,
       code RAM writes, code history
   * - correlator lanes
     - ``pic_lane`` x ``LANES``
     - two finger contexts, code tap, despread accumulator, the current term
       and three queued, two segment entries
   * - symbol unit
     - ``pic_symbol_unit``
     - term and segment ports, compensation, estimate and carry stores,
       estimate intake, soft-symbol output
   * - regeneration and residual
     - ``pic_regen``
     - pass sum and own-user sums, subtraction, residual writes and reads,
       residual output
   * - window sequencer
     - ``pic_sequencer``
     - window start, scan and plan, pass control, finger table, register port,
       restart

The regeneration engine writes each residual 7 cycles after it reads the
stored residual of the same chip. The despread engine takes the residual from
the write data, so it trails by a fixed lag and never reads the residual banks
in a combined pass. The chip pipeline is counted from the sequencer's dispatch
register, and at 16 lanes it runs as follows:

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - cycle
     - step
   * - -1
     - chip ``k`` offered to every lane, the lanes' stall requests joined
       into the dispatch decision
   * - 0
     - chip ``k`` dispatched, history shift requested
   * - 1
     - stored-residual read of chip ``k`` (later regeneration passes)
   * - 3
     - history holds the chip's rows, tap multiplexer and its register,
       next term taken from the queue at a symbol start
   * - 5
     - each lane's contribution registered, antenna-buffer read of chip
       ``k`` (first regeneration and copy passes), residual read
       (despread-only passes)
   * - 5 to 7
     - pass sum by a parallel prefix, two adder levels a stage, and each
       user's own sum as the difference of two prefix values
   * - 7
     - subtraction and saturation
   * - 8
     - residual write of chip ``k``, residual broadcast from a register
       beside the write data, each lane forms ``x`` and its product with the
       code
   * - 9
     - accumulate, with the adder and its carry-in alone in the loop
   * - 10
     - segment register

Above 16 lanes the sum takes a third stage, and every step from the
subtraction on moves one cycle later. The read-to-write distance of 7 cycles
is odd, so a later regeneration pass, which reads chip ``k`` while it writes
chip ``k - 7`` or ``k + 7``, always has its read and its write in different
parity banks. Stalls hold the dispatch for an even number of cycles and keep
this relation. The antenna-buffer read reaches its residual write in 3
cycles, within the 8 that the requirements allow.

Each lane taps its user's two code bits at its delay from the 64-row history,
and delays them to meet the despread input, so one tap serves both engines.
The tap is a 1,024-to-2 selection, pipelined over the history register and the
tap register. The history shifts at the end of the second cycle after its
request, so the new row is seen from the third.

The symbol unit serves one term and one segment a cycle, each by round-robin
over the lanes. A term reaches the lane 7 cycles after its grant. A segment is
compensated in three stages, and its carry is written 5 cycles after its grant.
The carry update is a read-modify-write over two stages, with forwarding, so
segments of one slot may follow each other in every cycle. A lane holds its
current term and three queued, and two segments waiting for their grant. It
asks for a stall when a symbol start would find no term or a segment would find
no room.

Pass schedule
-------------

Window ``wf`` starts at its tick, when the writer's pointer reaches chip
128 wf + 384. The sequencer then reads the 64 finger words (64 cycles) while
the history loads the window's 63 look-back rows, and builds the plan.

For each stream in order 0 to 3, and each stage, the users with active fingers
on the stream are taken in order 0 to 7 and put into groups by next fit. A
user goes into the current group if its fingers still fit into ``LANES``, and
otherwise opens the next group. A stream with ``g`` groups takes these passes
in each stage:

.. list-table::
   :header-rows: 1
   :widths: 26 30 44

   * - pass
     - reads and writes
     - despreads
   * - first regeneration (group 1)
     - antenna samples, writes the residual
     - group 1 only when ``g = 1`` (a combined pass)
   * - later regeneration (groups 2 to ``g``)
     - residual of chip ``k``, writes it 7 cycles later
     - group ``g`` in the last one
   * - despread-only (groups 1 to ``g - 1``)
     - the final residual, one bank a cycle
     - its group
   * - copy (stage 2, no finger on the stream)
     - antenna samples, writes them unchanged
     - nothing

Passes alternate in chip order through the whole window, counting copy passes,
and the window's first pass runs upward. Each pass then starts with exactly
the history rows it needs, so the history is loaded only once a window.

A lane keeps two finger contexts, used by passes of alternate parity. While a
pass runs on one, the sequencer loads the other with the next pass's finger
word, one lane a cycle, once the pass before has drained and all its segments
have been granted. The lane then requests the next pass's terms itself, in
order behind those of the running pass. When the pass ends, the next one is
dispatched at once on the other context, so only the first pass of a window
sets up in the open.

Passes on one antenna keep a gap where a read must follow a write. The first
chip of a later regeneration pass is dispatched 8 cycles after the last chip
of the pass before, and that of a despread-only pass 4 cycles after the last
chip of a regeneration pass, so that each reads the last chip after its
write. Every other pass follows in the next cycle. Stage 2 starts only when
stage 1 has left the lanes and the symbol unit, because the stage-2 terms of
complete symbols need ``s1``.

At the end of the window, ``m_low`` advances, the symbol unit sends the
completed soft symbols, and the generators write the 128 code rows of the next
window. From the window end on, the sequencer serves register accesses and
estimates, also while the rows are written.

The worst split
~~~~~~~~~~~~~~~

Each antenna has at most 32 fingers, split between its two phases. At 16
lanes the worst split is 17/15: one stream needs two groups and so three
passes, and the other one pass. That is four passes an antenna and stage, and
16 a window. Between 16 and 24 lanes the worst split (``LANES + 1`` against
the rest) also gives 16. Below 16 lanes a 16/16 split gives each stream two
groups, which is six passes an antenna and stage, and 24 a window. An
exhaustive search over every split of 8 users of 4 fingers found nothing worse
at any lane count from 12 to 24.

At 16 lanes each stage has this sequence (dispatch distances in cycles):

.. list-table::
   :header-rows: 1
   :widths: 10 16 34 20 20

   * - pass
     - stream
     - kind
     - lanes
     - dispatch after the pass before
   * - 1
     - a0p0
     - first regeneration
     - 16
     - setup or stage turn
   * - 2
     - a0p0
     - later regeneration, despread
     - 1
     - 8
   * - 3
     - a0p0
     - despread-only
     - 16
     - 4
   * - 4
     - a0p1
     - combined
     - 15
     - 1
   * - 5
     - a1p0
     - first regeneration
     - 16
     - 1
   * - 6
     - a1p0
     - later regeneration, despread
     - 1
     - 8
   * - 7
     - a1p0
     - despread-only
     - 16
     - 4
   * - 8
     - a1p1
     - combined
     - 15
     - 1

Overhead per pass
~~~~~~~~~~~~~~~~~

We write the window span as ``N (128 + P)``, with ``N`` passes and ``P`` the
average overhead of a pass (setup, gaps, stalls, drain and the turn between
the stages, spread over the passes). The span is what ``WINDOW_CYCLES_MAX``
records (the Voltri-PIC interface, section Register port), and the bench
reports it as ``window_cycles``. Two limits bind:

* The goal ``window_cycles * min(LANES, 16) / 16 <= 2,300``. With 16 passes
  this allows ``P = 2,300 / 16 - 128 = 15.8`` cycles.
* The real-time limit, by which the scan (64 cycles), the span and the last
  segments must end within 3,840 cycles of the tick and leave idle time for
  the 256 residual words and the estimates.

Below 16 lanes the goal cannot be met at all. At 12 lanes the worst split takes
24 passes, so even with no overhead the span is 24 x 128 = 3,072 cycles, and
3,072 x 12 / 16 = 2,304, which is over 2,300. At 13 to 15 lanes the scaled
span with no overhead is 2,496 to 2,880.

The goal is measured on the peak load. Every user is at SF 16 and all 64 fingers
are enabled, with ``LANES + 1`` of each antenna's on phase 0 and the rest on
phase 1 (finger ``j`` of user ``u`` is on phase 0 when ``4u + j < LANES + 1``,
which gives 17 and 15 at 16 lanes, 25 and 7 at 24), no finger delay lies on a
16-chip boundary, so that every finger touches nine symbols a window, and the
estimates come in time. The span of this load
depends on the finger delays as well as on the split. A finger's symbols end
at the chips of one phase mod 16, so when the lanes of a pass share that phase
their segments reach the symbol unit in the same cycles, and the lanes hold the
dispatch while they wait for grants. We have no bound on the span over every
set of delays. The figure given is the largest span of a sweep of finger delays
at each lane count (``make window-sweep``), and the bench run ``workload_peak``,
whose figure the sign-off reads, runs the load that gave it. The workload run,
which also gives the power, has users at SF 16 to 64 with the 17/15 split and a
finger at delay 63.

The sweep runs each load as a bench case, which must pass, and reads
``WINDOW_CYCLES_MAX`` after five windows. At each lane count it takes 15 loads
with every finger at one chip phase, 300 with one phase for each stream,
100 with delays drawn at random, and then climbs from the three slowest,
moving one finger at a time to another delay and keeping each move under which
the span does not fall (1,400 moves from each, seven tried at each step). That
is 4,616 loads at each lane count, and every one passed. At 16 lanes they take
2,299 to 2,557 cycles, and at 24 lanes 2,777 to 3,095. Loads with one phase for
every finger or stream are the slow ones (2,381 to 2,521 cycles at 16 lanes,
against 2,299 to 2,397 for random delays). At 24 lanes the climbs still gained
in their last steps, so a longer search is likely to find slower loads there.

These are the D fields of the finger words, in half chips, for fingers 0 to 63.
At 16 lanes, 2,557 cycles:

.. code-block:: text

   36 36 102 36 100 4 68 40 102 68 6 14 104 100 104 76
   114 4 48 106 106 16 44 68 6 54 112 100 36 18 56 36
   4 31 63 5 98 37 101 3 5 37 69 91 101 3 69 101
   37 9 101 5 37 69 37 101 43 3 125 71 37 37 101 5

At 24 lanes, 3,095 cycles:

.. code-block:: text

   36 18 20 116 4 90 126 62 54 28 92 60 22 120 120 60
   86 114 86 118 66 120 54 92 104 86 60 60 126 4 56 122
   82 56 22 58 122 86 122 56 80 24 62 34 26 126 76 60
   34 67 7 103 2 7 5 103 21 71 117 127 127 71 69 103

.. list-table::
   :header-rows: 1
   :widths: 10 20 10 16 10 16 18

   * - lanes
     - load
     - passes
     - ``window_cycles``
     - ``P``
     - scaled span
     - goal
   * - 16
     - peak, slowest of the sweep
     - 16
     - 2,557
     - 31.8
     - 2,557
     - missed
   * - 24
     - peak, slowest of the sweep
     - 16
     - 3,095
     - 65.4
     - 3,095
     - missed
   * - 12
     - workload
     - 24
     - 3,264
     - 8.0
     - 2,448
     - missed
   * - 16
     - workload
     - 16
     - 2,238
     - 11.9
     - 2,238
     - met
   * - 24
     - workload
     - 8
     - 1,222
     - 24.8
     - 1,222
     - met

The goal is therefore missed at 16 and at 24 lanes. The symbol unit takes one
term and one segment a cycle, and a full pass of the peak load sends nine
segments a lane, which is 144 at 16 lanes and 216 at 24 against a pass of 128
chips. At 24 lanes the 25/7 split needs as many passes as 16 lanes do, each
with more segments, so the 24-lane build is the slower one. Meeting the goal
would need a symbol unit that takes more than one segment a cycle.

At 16 lanes the 190 cycles of the workload's overhead are 27 cycles of first
setup, a 56-cycle stage turn, a 29-cycle final drain, 48 cycles of gaps between
passes on one antenna and about 30 stall cycles. The 12-lane and 24-lane
figures come from builds with ``LANES`` set to those values.

Before the RTL we estimated the schedule with ``scripts/pass_schedule.py``,
which follows the rules above with every user at SF 16, fingers at delays 1
and 63, and one term and one segment a cycle. It is not a model of the RTL.
Its default options give a span of 2,379 cycles at 16 lanes and 3,341 at 12.
It puts the stage turn at over 100 cycles, where the RTL measures 56, so it
does not decide whether a load of SF-16 users alone meets the goal. If each
pass set up its lanes in the open, the estimate gives ``P`` near 56 at 16
lanes, which no lane count could afford, and this is why the lanes keep a
second context.

Window deadline and late estimates
----------------------------------

Window ``wf`` starts when the writer reaches chip 128 wf + 384. The latest
symbol that touches the window is an SF-128 symbol seen at delay 63. Symbol
boundaries fall on multiples of SF in the user's chips (Voltri-PIC interface,
section Receiver time), so that symbol is ``m_high`` = wf, and its last chip reaches
the receiver at chip 128 wf + 190. The rake then has 193 chips to deliver its
estimate. The Voltri-PIC architecture (section Data flow and pipeline) gives
an end at chip 128 wf + 317 and 66 chips. That figure counts a symbol that
starts on the window's last chip, which the aligned boundaries rule out. The
start at chip 128 wf + 384 meets both.
From the tick the window has 128 chips (3,840 cycles) before the writer
reaches chip 128 wf + 512 and overwrites its first samples, so the buffer
depth and the real-time limit agree.

An estimate that has not arrived when a stage-1 term needs it is regenerated
as zero, as given under Arithmetic. One that arrives later is still stored
and used by later term requests. A window is processed in four steps (scan,
history load, passes, window end), and then its code rows are generated. A
tick that comes during those four steps is dropped, and its window is
skipped. Its code rows are still generated, so the code RAM stays in step
with the frame. A tick that comes while the rows are generated waits, and its
window starts after them. The counters and the port effects of these cases
are in the Voltri-PIC interface (sections Rake estimates and Where requests
meet).

Word lengths
------------

We set the word lengths with the roundoff analysis of the thesis Distributed
Arithmetic for Low-Roundoff Butterworth Filters. Its first chapter models each
rounding as white noise with a variance of the step squared over 12, and its
second and sixth chapters add the rounding noises of a structure, each scaled
by its gain to the output. We refer every rounding to the input, as a noise
power per component and chip in input LSB squared, and compare it with the
quantization of the 8-bit samples and with thermal noise.

A floor (``>>>``) has the same variance as a rounding, but also a mean of
half a step. Where the mean is multiplied by the code chips, it spreads like
noise, and we count its power, so a floor costs four times a rounding
(step squared over 3). Sums of sign selections are exact, so using distributed
arithmetic for the regeneration sum adds no rounding. The thesis's larger
factor for rounded distributed-arithmetic tables therefore does not arise.

For thermal noise we take 16 LSB r.m.s. a component, about 18 dB below full
scale, a typical level with the automatic gain control leaving room for
strong users. The channel estimates are taken at 2,048 for the strongest
finger, and at 1,024 as the lower end that the rake should keep.

.. list-table::
   :header-rows: 1
   :widths: 36 36 14 14

   * - source
     - power referred to the input
     - LSB squared
     - against thermal
   * - thermal noise
     - 16 squared
     - 256
     - 0 dB
   * - 8-bit sample quantization
     - 1/12
     - 0.083
     - -34.9 dB
   * - term floor, step 1/4 LSB, 31 other fingers on the stream
     - 31 x 2 x (1/4)^2 / 3
     - 1.29
     - -23.0 dB
   * - despread input floor, step 1 LSB
     - 1/3
     - 0.33
     - -28.8 dB
   * - compensation rounding, SF 16, estimate 2,048
     - 9/8 x 2^32 / (12 x 2,048^2 x 16 x 2)
     - 3.0
     - -19.3 dB
   * - compensation rounding, SF 16, estimate 1,024
     - as above
     - 12.0
     - -13.3 dB
   * - compensation rounding, SF 128, estimate 2,048
     - 2 x 2^32 / (12 x 2,048^2 x 128 x 2)
     - 0.67
     - -25.8 dB
   * - residual output floor, step 1 LSB
     - 1/3
     - 0.33
     - -28.8 dB

The compensation is referred to the input through its gain. A component of
``z`` collects ``2 SF`` times the input noise power, and ``p`` scales it by
``|h|^2 / 2^32``. A symbol has about 9/8 segments a finger at SF 16 and up to
2 at SF 128. Added up at SF 16 with a strong channel estimate, the roundings
come to 4.6 LSB squared, 17 dB below thermal noise, which costs 0.08 dB. With
the estimate at 1,024 they cost 0.2 dB.

The compensation is the one place where the step matters. A floor there
would give four times the noise (-13.3 dB at 2,048) and a mean of half a unit
a segment, which adds up to about -4.5 over a symbol's nine segments against
a thermal spread of 8, a visible offset in the soft symbols. So the
compensation rounds to nearest. The other floors stay, because they lie more
than 20 dB below thermal noise.

The widths follow from the ranges. ``x`` has 12 bits, so a component of
``z`` over an SF-128 symbol stays within 128 x 2 x 2,047 = 524,032, below
2^19. ``p`` is then at most 2 x 2,048 x 524,032 / 2^16 = 32,752, and eight
fingers' worth is 262,016, so the 20-bit carried sums cannot overflow. A term
of 12 bits in q covers a finger amplitude of 512 LSB, four times the input's
full scale. The 16-bit residual in q holds the samples and the largest
regenerated sum, and saturates only when the estimates are far off.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 20 18 8 54

   * - contents
     - wrapper
     - count
     - organisation
   * - antenna samples
     - ``pic_sram_2p_512x16``
     - 4
     - one per antenna and phase, address chip mod 512, data {Q, I}. Port A
       is written on ``fe_clk``, port B read on ``clk``.
   * - stage residuals
     - ``pic_sram_1p_512x32``
     - 4
     - one per antenna and chip parity, address {phase, chip[8:1]}, data
       {Q, I} of 16 bits each
   * - window code chips
     - ``pic_sram_1p_256x16``
     - 1
     - a ring of 256 rows, address chip mod 256
   * - finger table
     - ``pic_sram_1p_64x64``
     - 1
     - one word per finger, address ``f``, as in the Voltri-PIC interface

Every read data pin goes straight into a register beside the macro. Each
wrapper ties the delay pins to 1, turns the BIST inputs off and the bit masks
on. Each also asserts that a port never reads and writes in one cycle and
never gets a write select without its enable. ``pic_regen`` also asserts that
the residual output never reads a bank in a cycle in which a pass uses the
banks.

The residual banks hold 512 chips of each antenna. A combined pass only
writes, a later regeneration pass reads chip ``k`` and writes chip ``k`` 7
cycles later in the other bank, and a despread-only pass reads one bank a
cycle. The residual output reads both antennas' banks of one parity for each
word, one word a cycle, and only when neither a history load nor a pass runs.
It needs 256 cycles a window, and from the measured spans about 1,500 cycles a
window are free at 16 lanes (about 500 at 12 lanes).

Window ``w`` uses code rows 128w - 63 to 128w + 127, which is 191 of the 256.
After its last pass, the generators write the 128 rows of the next window,
which replace rows 128w - 128 to 128w - 1 that no pass needs any more. The
next window loads its history from the ring at its start, in 64 reads and
about 67 cycles. The code RAM port serves history shift reads first, then
history load reads, and a generated row waits for a free cycle.

The finger table has one port. The scan and the setups read it during a
window, and the register port uses it only while the sequencer is idle, so
they never meet.

The rake estimates and the carried sums are kept by user and symbol, in
flip-flops inside the symbol unit. Each user has 16 slots for each: the
estimate ``e0`` (16 bits and a valid bit) and the stage sums ``c1`` and ``c2``
(20 bits each). Slots are counted on from the slot of the oldest live symbol,
not taken as ``m mod 16``, because at SF 128 a frame has 300 symbols, and ``m
mod 16`` would give two live symbols one slot across the frame boundary. This
behaves as one slot for each live symbol. A window touches at most 12 symbols
of a user (SF 16), and at most four of them are still open at its end, so 16
slots hold both the open symbols and the estimates that arrive ahead. One entry
for each finger could not, because a finger can have sums for four open symbols
at once (R2-2 in the Voltri-PIC design review). When ``m_low`` advances, the
slots below it are sent and cleared. The stores come to 8 x 16 x 57 = 7,296
flip-flops, the largest single block of the design.

Clocks and crossings
--------------------

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - clock
     - period
     - loads
   * - ``clk``
     - 8.68 ns
     - everything except the sample writer's capture side, and port B of the
       antenna buffers
   * - ``fe_clk``
     - 32.55 ns
     - sample capture, phase flag, chip counter, pointer and window index,
       port A of the antenna buffers

The clocks are asynchronous. Only these signals cross, each through its own
path:

.. list-table::
   :header-rows: 1
   :widths: 24 20 56

   * - signal
     - direction
     - crossing
   * - antenna samples
     - ``fe_clk`` to ``clk``
     - through the two-port SRAMs, read only after the pointer says the chip
       is written
   * - chip pointer, Gray bits [8:5]
     - ``fe_clk`` to ``clk``
     - Gray code from a register, ``pic_sync``, then two more register stages
   * - frame window index (9 bits)
     - ``fe_clk`` to ``clk``
     - captured as a bus without a synchronizer, into one register that
       loads only while the synchronized pointer is 32 to 95 chips into a
       window, where the index cannot change
   * - hold flag
     - ``fe_rst_n`` to ``clk``
     - a ``pic_reset_sync`` on ``clk`` (asynchronous assertion), then
       ``pic_sync``
   * - ``rst_n``, ``fe_rst_n``
     - pin to own domain
     - ``pic_reset_sync`` on each domain's clock

The pointer counts chips whose two phases are both written, mod 512. The core
needs it only to 32 chips, for the ticks and for the capture of the window
index, and the top four bits of a Gray count are themselves a Gray count, so
only Gray bits [8:5] cross. They change once every 32 chips (960 ``clk``
cycles), far slower than their four ``clk`` stages. The window index changes
when the pointer's bits [6:0] pass 0, so an index captured while they are in
32 to 95 has been stable for at least 32 chips.

Resets
------

The reset lengths and what each reset does at the ports are rules of the
Voltri-PIC interface (section Clocks and resets). Inside, they work as
follows.

A front-end reset clears the writer and its pointer to zero at once. The same
pin asserts the hold flag's ``pic_reset_sync`` asynchronously, and the flag
reaches core logic after its two ``pic_sync`` stages, while the cleared pointer
needs four stages. So the core is always held before it could read the jump
from a late chip back to 0 as chips. While held, the core abandons the window
in progress, starts no window and serves no estimate. The hold flag is released
two ``clk`` cycles after the pin, and reaches the core two cycles later. By
then the writer has not yet written a chip. It ignores valids for 8 ``fe_clk``
cycles after the pin rises (two cycles in its reset synchronizer and six in a
guard counter), as the interface states. The core then restarts if ``CTRL.run``
is 1.

A core reset clears every core register, the carry and estimate stores, the
pointer and index synchronizers and ``CTRL.run``. The writer keeps running,
and the finger table keeps its contents. Software then writes the user
registers and sets ``CTRL.run``, which starts a restart.

Both resets assert asynchronously, so every flip-flop of the domain and the
synchronizers on its side are cleared at the assertion itself. The length
matters where one domain must see the other's reset. The hold flag reaches
core logic two ``clk`` cycles after ``fe_rst_n`` falls, and the cleared
pointer four cycles after it. The flag is released four ``clk`` cycles after
the pin rises, so the pointer's zero is always seen under hold once
``fe_rst_n`` stays low for two ``clk`` cycles. The minimum of four ``fe_clk``
cycles is about 15 ``clk`` cycles. A core reset has no crossing to wait for,
and four ``clk`` cycles cover its two-stage synchronizer with margin. Both
need running clocks, because every release is synchronous.

Restart
~~~~~~~

The window index is captured in one register whenever the synchronized pointer
is 32 to 95 chips into a window. A restart takes the next such value ``W``,
sets ``wf0 = (W + 2) mod 300`` and clears the stores, and the ticks are counted
from that moment. The code generators are then reloaded at frame chip 0 and
stepped forward four chips a cycle to frame chip (128 wf0 - 63) mod 38,400,
which takes a quarter of that chip number in cycles, rounded up, at most 9,585
(for ``wf0`` = 0). They write the 191 rows from chip 128 wf0 - 63 to 128 wf0 +
127, and windows run from ``wf0`` on, each loading its history at its start.
The tick of ``wf0`` comes when the writer reaches chip 128W + 640, so the
restart has at least 545 chips for at most 330 chips of work. A restart after a
core reset far into the frame takes the same path, which is how the frame
position survives a core reset alone (R2-5 in the Voltri-PIC design review). A
restart does not clear the status counters.

Modes and scan
--------------

In ``func`` the scan inputs are held at 0 by case analysis. In ``shift``,
``scan_en`` and ``test_mode`` are 1, both clocks run at 40 ns, the reset
synchronizers pass their pins straight through and every clock gate is open
through its test enable. There is one clock gate for each lane, on during a
clear and, for the lanes that the window uses, during its passes. One gate
serves the code generators, on while they are busy or asked to start, and one
the symbol unit, on while ``CTRL.run`` is 1 and for each pulse to it. Once the
run bit is cleared, that gate stays open for as long as the unit has work left:
an event or a window move, the output scan, a soft symbol on offer, an
estimate word being decided, or a stage change not yet taken in.

Behind these, release 1.1 gates the register groups that hold most of the
time. Each gate's enable is the OR of the conditions under which the group's
registers already load, so a register behind a closed gate would have kept its
value anyway, and nothing changes at a port or a register in any cycle.

.. list-table::
   :header-rows: 1
   :widths: 26 14 60

   * - gate
     - flip-flops
     - open when
   * - ``u_symbol_unit.u_estimate_gate``
     - 2,176
     - an estimate is stored, at a restart, in an advance cycle
   * - ``u_symbol_unit.u_carry1_gate``
     - 2,688
     - a stage-1 sum is written, at a restart, in an advance cycle
   * - ``u_symbol_unit.u_carry2_gate``
     - 2,944
     - a stage-2 sum is written, at a restart, when the output scan starts,
       is cut or sends a symbol, in an advance cycle (stage-2 sums and the
       scan flags)
   * - ``u_lane.u_context_gate``, each lane
     - 154
     - a context is loaded, at a clear
   * - ``u_lane.u_segment_gate``, each lane
     - 94
     - a segment is pushed or popped, the spare moves up, at a clear
   * - ``u_sequencer.u_register_gate``
     - 433
     - the register port writes (``CTRL``, the user registers, ``FINGER_LOW``)

Each store of the symbol unit has one gate, not one for each entry, because
synthesis builds each store as one memory, which takes a single clock; a gate
per entry would have saved under 2 mW more. The workload figures that chose
these groups are in the run records (where the power of release 1.0 goes).

Every flip-flop is scanned. The scan flip-flops are swapped in after the
floorplan, and the chains are stitched by location after global placement.
There are 8 chains. Chains 0 to 6 hold the ``clk`` flip-flops, cut into seven
parts of equal length by location, and chain 7 holds the ``fe_clk``
flip-flops. No chain ends on the first stage of a synchronizer. On the layout of
RTL 1.2 the ``clk`` chains hold 3,109 to 3,111 flip-flops each and the
``fe_clk`` chain 59, which is 21,830 in all.

``scan_en``, ``test_mode`` and the output of each reset synchronizer drive
designed buffer trees, built once their loads are placed. The loads are
halved along the longer side until a group has at most eight, a buffer goes
to the middle of each group, and the buffers are grouped the same way up to
one root buffer beside the driver. Each buffer is sized by the load that it
sees, from sg13g2_buf_2 to sg13g2_buf_16, with the wire counted as a star to
each of its loads, up to 500 um each, and a wire longer than 500 um gets
repeaters. Repair leaves the trees alone, so fanout and slew are bounded by
construction. Every tied input also gets a tie cell of its own, because a
shared tie net was stretched across the die by repair. On the layout of
RTL 1.2 the ``scan_en`` tree has 4,728 buffers and reaches its 21,884
loads 2.72 ns after the port at the slow corner in shift, within a tenth of
the 40 ns period, with a worst slew of 0.831 ns. The core reset tree has
2,371 buffers and takes 2.17 ns in ``func`` (the run record Release 1.4).

Area and utilization
--------------------

Utilization is counted as the area of the cells that enter placement (scan
flip-flops in, no tree or repair buffers) plus the macros, over the core area.
The outline is a 3:2 rectangle at 53% starting utilization, fixed at RTL
freeze.

The ten macros take 0.751 mm2:

.. list-table::
   :header-rows: 1
   :widths: 40 20 10 30

   * - macro
     - size (um)
     - count
     - area (mm2)
   * - RM_IHPSG13_2P_512x16_c2_bm_bist
     - 402.61 x 219.77
     - 4
     - 0.354
   * - RM_IHPSG13_1P_512x32_c2_bm_bist
     - 416.64 x 191.34
     - 4
     - 0.319
   * - RM_IHPSG13_1P_256x16_c2_bm_bist
     - 236.80 x 118.78
     - 1
     - 0.028
   * - RM_IHPSG13_1P_64x64_c2_bm_bist
     - 784.48 x 64.36
     - 1
     - 0.050

The synthesis of RTL 1.2 at 16 lanes (fdad854) has 137,117 cells, 21,830 of
them flip-flops. That is 4.4 times the first estimate of 31,000 cells, and
the planned size was corrected after the first synthesis to about 122,000
cells, with a check at twice that. The corrected plan is met; the first
estimate is not. The split by unit is taken from the first synthesis
record in runs/, which had 137,745 cells in all:

.. list-table::
   :header-rows: 1
   :widths: 28 16 14 14 14 14

   * - unit
     - planned cells
     - cells
     - flip-flops
     - buffers
     - area (um2)
   * - sample writer
     - 600
     - 216
     - 125
     - 2
     - 6,980
   * - code generators
     - 3,000
     - 6,064
     - 1,405
     - 627
     - 112,129
   * - 16 lanes
     - 22,400
     - 59,457
     - 8,184
     - 5,202
     - 893,028
   * - symbol unit
     - 5,000
     - 46,415
     - 8,657
     - 4,357
     - 763,261
   * - regeneration sum
     - 3,000
     - 12,975
     - 2,241
     - 252
     - 215,907
   * - sequencer
     - 3,500
     - 6,234
     - 1,377
     - 398
     - 109,643
   * - between units and top
     -
     - 6,384
     - 6
     - 4,084
     - 59,592

Three parts account for most of the excess. The estimate and carry stores
are 7,296 flip-flops with their write and read logic, which makes the symbol
unit nine times its plan. Each of the 16 lanes has a tap multiplexer of about
a thousand gates. The prefix sums of the regeneration carry a register stage
every two adder levels. All of this serves the function, so the planned size
was corrected and not met by cutting.

We keep ``LANES`` at 16. No lane count from 12 to 24 comes near 31,000 cells
(a synthesis of the same RTL at 12 lanes gave 115,221 cells and 19,364
flip-flops, 3.7 times the plan), and only 16 lanes or more can meet
the throughput goal, because below 16 the worst split needs 24 passes. The
sign-off's size check now allows twice the corrected 122,000 cells and
passes at 122,100 logic cells.

The outline follows from the cell area with the scan flip-flops in. The
latest placement run has a die of 3,039.36 by 2,026.08 um (3:2) and a
starting utilization of 53.1%.

Floorplan
---------

The floorplan follows the data flow from west to east. Samples enter on the
west edge into the antenna buffers. The lanes fill the middle, the regeneration
sum converges eastward on the residual SRAMs, and the residual and the soft
symbols leave on the east edge. Estimates come from the north, over the
finger table and the estimate intake.

::

   north: est_*
   +--------------------------------------------------------------------+
   |                 [ finger table ]   [ code RAM ]                    |
   |  [ANT a0p0 R0]   estimate intake    code history        [RES a0e]|
   |    writer         sequencer                              channel  |
   |  [ANT a0p1 MX]                                            [RES a0o]|
   |                        lanes 0 .. LANES-1       regen     [RES a1e]|
   |  [ANT a1p0 R0]         symbol unit               sum       channel |
   |    writer                                                 [RES a1o]|
   |  [ANT a1p1 MX]                                                     |
   |  registers, reset synchronizers                                    |
   +--------------------------------------------------------------------+
   south, west corner: clk, rst_n, reg_*        south: scan_*, test_mode
   west: fe_clk, fe_rst_n, fe_valid, fe_data

Every SRAM has its pins on its bottom edge, so each macro is placed R0 or MX,
never turned by 90 degrees. In a facing pair the upper macro is R0 and the
lower one MX, so both sets of pins face the channel between them. Channels
between facing pins are 100 um wide and hold the registers at the pins. Every
macro keeps a 10 um halo without cells, so 80 um of each channel's height is
placed.

.. list-table::
   :header-rows: 1
   :widths: 26 20 54

   * - group
     - orientation
     - place
   * - antenna buffers a0p0, a0p1
     - R0 over MX
     - west edge, upper pair, with the antenna 0 writer in the channel
   * - antenna buffers a1p0, a1p1
     - R0 over MX
     - west edge, lower pair, with the antenna 1 writer in the channel
   * - residual banks a0 even, a0 odd
     - R0 over MX
     - east edge, upper pair, with the write and read registers in the
       channel
   * - residual banks a1 even, a1 odd
     - R0 over MX
     - east edge, lower pair
   * - finger table
     - R0
     - north edge, pins facing down to the sequencer
   * - code RAM
     - R0
     - north edge east of the finger table, over the code history

The west stack is 879 um of macros plus one 100 um channel a pair and two
halos (20 um) between the pairs, 1,099 um in all. The east stack is 765 um of
macros with the same channels and gap, 986 um as placed on the routing tracks.
The north row holds the finger table and the code RAM with two halos between
them and is 1,042 um long. All three fit the placed die. The layout scripts
find the macros by their master names and place them from the core's measured
size, so the plan holds when the outline changes at RTL freeze.

The picture below shows the placed block by unit (``make unit-picture``).
Registers, clock gates and SRAMs are given to their unit by name, and every
other cell to the unit whose registers it feeds. A cell that feeds several
units is drawn as between units. The antenna buffers with the sample writer,
the finger table with the sequencer and the residual SRAMs with the
regeneration lie as sketched. The lanes do not form 16 blocks. On the placed
layout of 6695229 the placer cut each lane by function and put the same part
of all lanes together: the tap multiplexers inside the code history, the term
queues in the north-east corner, the contributions beside the regeneration,
and the despread products and accumulators in a band along the south edge.
On the placement of release 1.1, drawn below, every lane again spreads over
the east half of the die, between the code generators in the north-east and
the regeneration in the south, and the symbol unit fills the west half below
the antenna buffers. Each new clock gate stands within 70 um of the centroid
of the registers that it clocks.
We tried no region for the lanes, because a region per lane would split the
tap multiplexers and the products into 16 places, and every history and
broadcast bit would then have to reach 16 spots instead of one band.

.. figure:: images/placement_units.png

   The placed block by unit (placed layout of release 1.1), with even and
   odd lanes in two shades of green and the room regions for stepping B outlined.

Room is left beside the residual SRAMs and under the code RAM, placed at 40%
density, for the buffers of stepping B. On the routed layout the floorplan
check reads how much of each room the cells take.

Residual broadcast
~~~~~~~~~~~~~~~~~~

The despread input leaves the regeneration from one register level,
``residual`` (32 bits), beside the write data of the residual banks. Repair
fans each bit out to the 16 lanes through about eight buffers, no net driving
more than eight pins. The registers sit at the south end of the regeneration,
next to the band of despread products they feed, and a bit takes 1,336 um of
wire on average. On the routed layout of 6695229 the worst slew is 0.714 ns at
the slow corner, 0.286 ns inside stepping B's limit, the worst setup slack
+0.427 ns and the worst hold slack at the fast corner +0.532 ns with 60 ps of
uncertainty (the run records, units and broadcast). A second registered level
was planned but is not built. It would save the 0.71 ns that the buffers take
on the lanes' product paths, which are not critical, and it would cost four
copies of the register (128 flip-flops), one more cycle of lag between the
engines and matching delays on the own-user sums and code bits.

Code history
~~~~~~~~~~~~

The history is the two-way chain of 64 rows of 16 bits in the code generators.
Each bit feeds its two neighbours and the tap multiplexer of every lane (19
pins). The placer lays the chain as a ring of about 1,140 by 680 um with the
tap multiplexers inside it. Neighbouring rows lie 30 um apart (median), and the
chain keeps +0.181 ns of hold at the fast corner with stepping B's 60 ps, so it
is not placed as a group: a compact block would lengthen the tap nets. The tap
fan-out takes 631 um of wire a bit on average and up to 988 um on one net. On
the layout of 6695229 nine of these trees exceed 1.0 ns at the slow corner
(1.189 ns worst), where a single-drive inverter was left on 0.15 to 0.18 pF.
Stepping B's ECO mends them by resizing in place.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 46 10 20

   * - edge
     - ports
     - pins
     - layer
   * - west
     - ``fe_clk``, ``fe_rst_n``, ``fe_valid``, ``fe_data``
     - 35
     - Metal3
   * - north
     - ``est_valid``, ``est_data``, ``est_ready``
     - 66
     - Metal2
   * - east
     - ``res_*``, ``sym_*``
     - 76
     - Metal3
   * - south, at the west corner
     - ``clk``, ``rst_n``, ``reg_*``
     - 77
     - Metal2
   * - south
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - 18
     - Metal2

Pins sit on the routing layer whose direction crosses their edge, Metal2 on the
north and south edges and Metal3 on the east and west edges. Even the
largest group needs under 200 um of edge at a 2 um pitch.

Power grid
~~~~~~~~~~

The grid has Metal1 rails along the rows, Metal5 horizontal straps and
TopMetal1 vertical straps, and the block's supply pins are on TopMetal1.
Metal5 straps run across every SRAM and connect to its Metal4 supply pins
(``VDD!``, ``VDDARRAY!``, ``VSS!``). Nothing is drawn on TopMetal2, which
belongs to the chip, whose straps feed our TopMetal1 straps where they cross.
The static drop is held to 3% of each rail. The strap widths and pitches are
set in the grid script and checked against that limit on the routed design.

Clock tree
----------

``clk`` enters at the southwest corner, while most of its loads, the lanes and
the residual SRAMs, lie to the east. A placed trunk of buffers, routed on
Metal4 and Metal5 at double width and spacing, carries the clock from the pin
to the centroid of the sinks. The tree builder balances the leaves from there.
Insertion delay must stay within 3.0 ns and skew within 0.6 ns over all
``clk`` sinks, SRAM clock pins included.

An SRAM needs up to 0.91 ns of hold on its address and data inputs at the
slow corner, which a register beside the macro cannot give. Its clock pin may
be advanced by up to 0.2 ns, inside the skew limit, and delay cells on about
400 inputs cover the rest (one or two sg13g2_dlygate4sd3_1 each, about 1% of
the cell area). The bit masks are tied, so they need none. Hold buffers stay
under 8% of the cell area in both steppings. The SRAM read takes 6.4 ns from
the clock at the slow corner, which is why every read data pin goes straight
into a register.

The code history is a flip-flop chain that needs hold margin at the fast
corner. ``fe_clk`` has a small tree of its own in the west column.

As built, the tree builder makes the trunk as well as the leaves, bounded to
0.15 ns of skew. A designed trunk from the pin to the sinks' centroid was tried
and gave no less insertion or skew, so it is not used. An SRAM clock pin that
lies more than 0.1 ns ahead of the registers' mean gets a delay buffer; on the
frozen layout none does. On the routed layout of release 1.0 the clock check
measured 2.44 ns of insertion and 0.47 ns of skew at the slow corner, with the
5% derates and no pessimism removal (1.01 and 0.20 ns at the fast corner), on
each corner's extraction. The clock gates of release 1.1 put the symbol
unit's stores one gate and one tree level below the unit's other registers,
and on its layout the check measures 2.68 ns of insertion and 0.56 ns of skew
at the slow corner (1.15 and 0.27 ns at the fast corner), with every SRAM
clock within 0.09 ns of the registers' mean. A trunk from the pin is not built
because the tree builder's own trunk meets both limits.

RTL freeze
----------

The RTL is frozen at commit 0a49b72 (the same RTL as f0272fa), with 16 lanes.
The first routed layout and the whole sign-off runs on it called for no RTL
change. From here on an RTL change needs a reason from a report, a review or a
failing test, written in its commit and in the run records. One change has been
made since, in 66af7dd, for two failing tests: the symbol unit keeps each
user's enable and spreading factor at the window end for that window's output
(the run records, RTL changes after the freeze). The outline is
fixed at 3039.36 x 2026.08 um (6.158 mm2), the die that 53% starting
utilization gave on this RTL, and the layout scripts take it as set. Coverage
runs in CI.

RTL 1.1 changes the RTL of release 1.0 (8cd2485) for power alone. Release 1.0
drew 117.6 mW on the workload, of which 32.9 mW went to the clock tree and
34.2 mW to the symbol unit's estimate and carry stores, whose 7,808 flip-flops
were clocked in 99.7% of cycles and took a new value in under 5% of them. RTL
1.1 adds the 36 clock gates of the section Modes and scan, and nothing else.
The bench passes unchanged in all twelve runs with the same 2,238 window
cycles. The RTL is frozen again once 1.1 is laid out, with the same outline,
pins, macro slots and grid.

RTL 1.2 mends four defects of RTL 1.1 and changes nothing else. The symbol
unit's clock gate stays open while the unit has work left (section Modes and
scan). After an abandon by ``fe_rst_n``, an output read of the residual waits
until no bank access of the abandoned pass is in flight, and the flush keeps
the stage until the next window starts. The finger table's address and write
data come from 70 flip-flops without an asynchronous reset, loaded one cycle
ahead of each access, so that a core reset that meets a ``FINGER_HI`` write can
change no other row. The bench's twelve runs pass; five of them are new cases
that each begin with a locked case and run in its place. Four of these fail
on RTL 1.1, and ``workload_peak`` measures the window on the peak load
(section Overhead per pass; the run records, RTL changes after the freeze). Synthesis
gives 21,830 flip-flops, 70 more. Stepping A and the derivative are laid out
again from RTL 1.2 with the same outline, pins, macro slots, grid and scripts,
stepping B's ECO and spares and stepping C's metal change are made again on
the new layouts, and the RTL is frozen again as 1.2.

Stepping B
----------

Stepping B raises the hold uncertainty to 60 ps and cuts the maximum
transition on data nets to 1.0 ns. These are the two bars of its own limits
file, which follows stepping A's with those bars changed. It is reached by an
ECO on the routed stepping-A database (``make eco``), with the clock tree,
SRAMs, pins and flip-flops frozen and at most 3% of instances moved. The
constraints of each mode set the two figures and then read stepping A's file.

The slew misses were expected on the broadcast nets and the hold misses on the
shift chains and SRAM paths, which is where the floorplan leaves room. On the
layout of d142c1c it came out otherwise. The residual broadcast and the code
history already meet 1.0 ns, since the ties and the control trees were
rebuilt, and 67 pins over 1.0 ns lie on 19 other nets, worst 1.315 ns. No
shift chain misses hold at 60 ps; nine SRAM inputs keep less than the ECO's
30 ps margin (worst 8 ps). The ECO adds 88 buffers and resizes 38 cells, and
0.10% of the instances move or change size. Setup in ``func`` at the slow
corner goes from +0.095 to +0.565 ns by the router's timer, and in ``shift``
from +3.796 to +3.250 ns, because the resized scan-enable buffers load their
drivers more. Only 12 of the new cells sit in the rooms, which stay mostly
open (the run records, first stepping-B ECO). The sign-off of stepping B
passes on this layout: setup +0.681 ns, hold +0.036 ns at 60 ps, worst slew
0.928 ns, and nothing frozen changed.

The same ECO on the layout of release 1.1 finds 37 pins on 16 nets over
1.0 ns (worst 1.167 ns), none of them on the broadcast, the history or the
control trees, and five SRAM inputs under the hold margin (worst 9 ps). It
adds 88 cells and resizes 20, and moves 0.075% of the instances (the run
records, release 1.1). From release 1.3 on, the ECO then adds spare cells for
later metal-only changes (section Spare cells).

Derivative: compact outline
---------------------------

The next chip places three copies of the block in 15% less area, so release
1.2 adds a derivative, ``pic_compact``, in a smaller outline. It is a product
of its own. It is built from the frozen RTL 1.1 and its testbench, both
unchanged, and has the same ports, pin edges and pin order, macros, clocks and
modes as the main design. It is closed directly at stepping B's limits (60 ps
of hold uncertainty, 1.0 ns maximum transition) with stepping B's constraints
of both modes. A new layout can meet these without an ECO, so the derivative
has no ECO and no rooms for stepping B. Synthesis is shared, because the two
limits that differ are met in the layout, so both layouts start from the same
netlist.

The derivative's outline is its own requirement: a 3:2 rectangle of at most
85% of the main design's 6,157,987 um2. Its locked limits hold the die to at
most 5,234,000 um2 and the workload power to at most 65 mW. The main design
(``pic``, ``pic_b``) keeps its outline, its 53% start utilization and its
scripts, and stays as released in 1.1. The derivative's settings are read over
the main design's only in a build that names it (``LAYOUT=pic_compact``), which
works in a folder of its own, so the main design's layouts are rebuilt
byte-identical. The release run of 1.2 compared the hashes of both steppings'
routed DEFs with release 1.1's. Release 1.3 changes stepping B's layout by its
spare cells (section Spare cells).

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - item
     - main design
     - derivative
   * - hold uncertainty, maximum transition
     - 40 ps, 1.5 ns (stepping B: 60 ps, 1.0 ns by ECO)
     - 60 ps, 1.0 ns
   * - rooms for stepping B
     - two, at 40% density
     - none
   * - residual banks' column
     - centred on the east edge
     - on the south end of the east edge
   * - code history and tap multiplexers
     - placed freely
     - in a fence at 55% under the code RAM
   * - area recovery after repair
     - none
     - above 0.3 ns of setup slack
   * - clock tree
     - two-drive buffers and up, double-width rule at the root
     - four-drive buffers and up, double-width rule on every level, evened
       out after routing
   * - clock skew in the own clock check
     - 0.6 ns
     - 0.54 ns
   * - workload power goal
     - 90 mW
     - 65 mW

Outline and area
~~~~~~~~~~~~~~~~

The derivative's die is 2800.80 by 1867.32 um (ratio 1.4999), 5,229,990 um2 or
84.93% of the main design's. It is the tallest die on the 3.78 um row grid
whose width, taken on the 0.48 um site grid nearest 3:2, stays under
5,234,000 um2. One row more gives 2806.56 by 1871.10 um and 5,251,354 um2. With
release 1.1's margins of 11.52 um (a whole number of sites) and 11.34 um (three
rows), the core is 2777.76 by 1844.64 um.

Both designs place the same cells, 2,456,814 um2 entering placement with the
21,760 flip-flops counted at their scan twins' size, and 751,422 um2 of macros.
Over the core that is 62.61% at the start for the derivative against 53.1% for
the main design. The placer sees less than the core. We count the placeable
area as the sites of every ``ROW`` statement in each floorplan DEF (0.48 by
3.78 um each), which is what is left once the floorplan has cut the rows under
each macro and its 10 um halo. The macros, halos and cut rows block the same
854,156 um2 in both dies, so the placeable area falls by 18%, more than the
die. The placer pads every cell by one site on each side
(``CELL_PAD_IN_SITES_GLOBAL_PLACEMENT`` = 1), which adds 0.96 by 3.78 um to
each of the 136,753 cells, 496,249 um2 in all.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - main design
     - derivative
   * - die
     - 3039.36 x 2026.08 um, 6,157,987 um2
     - 2800.80 x 1867.32 um, 5,229,990 um2
   * - core
     - 3016.32 x 2003.40 um, 6,042,895 um2
     - 2777.76 x 1844.64 um, 5,123,967 um2
   * - start utilization over the core
     - 53.1%
     - 62.61%
   * - placeable rows (sites)
     - 5,188,739 um2 (2,859,755)
     - 4,269,811 um2 (2,353,291)
   * - cells over the placeable rows
     - 0.47
     - 0.58
   * - the same with the placer's padding (2,953,063 um2)
     - 0.57
     - 0.69
   * - placement density setting
     - 0.65
     - 0.80
   * - floorplan check bounds
     - 52 to 54%
     - 62 to 64%, die at most 5,234,000 um2

Both placeable areas agree with the figures of the Voltri-PIC architecture
(5.19 and 4.27 mm2). The cell widths for the padding come from the synthesized
netlist and the kit's LEF, with the flip-flops at their scan twins' size, as
the floorplan step counts them.

The placement density is 0.80. A first try at 0.72 was raised by the placer
to 0.76 at the second global placement, because by then, with the timing
repair's buffers and the control trees, the cells took 0.75 of the free area
by its own count. The history fence (below) holds its cells at 55%, so the rest
of the die must take more than the average. Outside the fence the padded cells
fill 0.72 of the rows at the start (2.63 mm2 on 3.65 mm2), and the rest of the
die is placed at up to 0.80. On the fenced layout the placer counted 0.77 of
its free area outside the fence after the first placement's timing repair and
0.79 at the second placement, so 0.80 leaves about a hundredth (the run record
Derivative floorplans).

Derivative floorplan
~~~~~~~~~~~~~~~~~~~~

We drew the floorplan again from the data flow for the smaller die. Samples
enter from the west into the antenna buffers, which stand in the west column
from the north edge down as two facing pairs, with the sample writer in each
channel, as in the main design. The residual banks' column stands on the south
end of the east edge (``EAST_COLUMN`` = ``south`` in the derivative's
settings) instead of in the middle, beside the regeneration sum, which
converges on it. The north row (finger table and code RAM) stays centred
between the two columns. The code history and the lanes' tap
multiplexers are held in a fence under the code RAM that reaches out to the
east edge of the core, above the residual banks, where the lanes below take
their code bits.

::

   north: est_*
   +----------------------------------------------------------------------+
   | [ANT a0p0 R0]     [ finger table R0 ]  [code RAM R0]                 |
   |   writer           estimate intake   +-------------------------------+
   | [ANT a0p1 MX]      sequencer         |  history fence: code history  |
   |                                      |  and the tap multiplexers     |
   | [ANT a1p0 R0]                        +-------------------------------+
   |   writer                                                             |
   | [ANT a1p1 MX]        lanes 0 .. LANES-1                 [RES a0e R0] |
   |                      symbol unit                          channel    |
   |                                              regen      [RES a0o MX] |
   |                                               sum       [RES a1e R0] |
   |  registers, reset synchronizers                           channel    |
   |                                                         [RES a1o MX] |
   +----------------------------------------------------------------------+
   south, west corner: clk, rst_n, reg_*       south: scan_*, test_mode
   west: fe_clk, fe_rst_n, fe_valid, fe_data   east: res_*, sym_*

The macros keep the main design's orientations, R0 or MX with their pins
facing their channels, and the layout scripts place them from the core's size
as before. The floorplan step writes the slots below (lower left corner of
each macro, in um):

.. list-table::
   :header-rows: 1
   :widths: 30 16 27 27

   * - macro
     - orientation
     - derivative
     - main design
   * - antenna buffer a0p0
     - R0
     - 11.52, 1635.90
     - 11.52, 1794.66
   * - antenna buffer a0p1
     - MX
     - 11.52, 1316.28
     - 11.52, 1475.04
   * - antenna buffer a1p0
     - R0
     - 11.52, 1076.46
     - 11.52, 1235.22
   * - antenna buffer a1p1
     - MX
     - 11.52, 756.84
     - 11.52, 915.60
   * - residual bank a0 even
     - R0
     - 2372.64, 815.64
     - 2611.20, 1314.18
   * - residual bank a0 odd
     - MX
     - 2372.64, 524.16
     - 2611.20, 1022.70
   * - residual bank a1 even
     - R0
     - 2372.64, 312.90
     - 2611.20, 811.44
   * - residual bank a1 odd
     - MX
     - 2372.64, 21.42
     - 2611.20, 519.96
   * - finger table
     - R0
     - 872.64, 1791.30
     - 991.68, 1950.06
   * - code RAM
     - R0
     - 1677.60, 1737.12
     - 1796.64, 1895.88

The west column takes 1,099 um of the core's 1,845 um height (879 um of
macros, two 100 um channels and two halos between the pairs), the east column
986 um from the south edge up, and the north row 1,042 um of the 1,919 um
between the columns.

The pins keep their edges and order: the core clock and the register port at
the southwest corner, the samples on the west edge, the estimates on the north
edge, and the residual and the symbols on the east edge. No pin stands in
front of a macro and its halo. With the east column on the south edge, that
also keeps the south edge under its lowest bank free (2362.64 to 2799.28 um).

Congestion and the history fence
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At 53% the code history's 1,024 taps to every lane already put 1,478 gcell
edges over the router's adjusted capacity in the main design's first
placement, though all with free tracks (the run record First placement). The
smaller die puts the same wiring on fewer tracks. The derivative is therefore
judged at global placement and global route, before any detailed route, by two
bars: no overflow, and at most 1,478 edges over the adjusted capacity. The
count is read from the global route made after placement (not kept), from the
tree stage's global route and from the routing stage's.

The fence holds 19,776 cells, found by query on the netlist: the 1,040 history
flip-flops of ``u_code_gen.g_chain`` (1,056 cells with the tie cells named
after them), and the fan-in cones of the 16 lanes' code registers, traced from
each register's data input back to the first register or macro. With the
placer's padding they take 327,815 um2. The box is sized from that area at 55%
with 5% to spare, and runs from the code RAM's west edge to the east edge of
the core and down from two halos under the code RAM, 1111.7 by 562.9 um from
(1677.6, 1154.2) to (2789.3, 1717.1). The placer fills what a partial blockage
leaves up to its own target density, so the partial blockage over the box
takes the share 0.55 / 0.80, or 69%. The fence and the blockage end with
global placement, and from legalization on these cells are placed like any
other.

The fence comes from the first layouts. The first one, the main design's
scripts on the small die, put the history and the tap multiplexers in a tight
block at the full placement density. With the east column on the south edge
alone, the placer moved that block into the south-west corner. In the fence
they sit under the code RAM that loads the history, and beside the lanes that
take the taps:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - edges over the adjusted capacity
     - placement
     - tree stage
     - routing stage
   * - main design's scripts on the small die
     - 2,212
     - 3,373
     - not routed
   * - east column on the south edge
     - 3,322
     - 4,206
     - not routed
   * - east column on the south edge, history fence
     - 928
     - 763
     - 776
   * - the same, placement settled before the scan chains and trees (kept)
     - 515
     - 654
     - 692

The kept layout also places once more, incrementally, before the scan chains
are stitched and the control trees are built. The first placement spreads
some registers along their long paths, and the next one took them back by up
to 1,900 um, away from the tree buffers chosen for them. Every one of these
edges still had free tracks, so no global route overflowed.
The run record Derivative floorplans has the reports and the congestion maps.

Area recovery
~~~~~~~~~~~~~

Release 1.1 entered placement with 2.46 mm2 of cells and ended routing with
2.66 mm2, which is 56% of its core with the macros. The repair and tree stages
added the 0.2 mm2 between the two. In the derivative, once the electrical
repair is done, the placement step sizes down the cells on paths with more
than 0.3 ns of setup slack, and leaves the control trees and the port buffers
as they were built. The run record Derivative floorplans gives the cell area
entering placement, after repair, after the trees and after routing, each
against release 1.1's 2.46 and 2.66 mm2.

Clock plan
~~~~~~~~~~

The derivative holds ``clk`` to 3.0 ns of insertion and 0.54 ns of skew at the
slow corner, with the 5% derates and no pessimism removal, in its own clock
check on the routed layout. The same check on the tree stage's layout, with
wires estimated from the placement, judges a tree before it is routed. The
60 ps kept under the requirements' 0.6 ns is more than the 41 ps by which the
skew moved between two layouts of RTL 1.1 (0.522 and 0.563 ns, the run record
Layout 1.1).

The smaller die helps. The trunk from the southwest pin to the sinks is
shorter, so insertion falls, and with it the part of the skew that the
derates make. The latest arrival is counted 5% late and the earliest 5% early,
so with release 1.1's latest and earliest arrivals of 2.684 and 2.121 ns about
0.24 ns of the 0.563 ns came from the derates alone. Every 0.1 ns that both
the latest and the earliest sink lose takes about 10 ps off the skew.

Release 1.1's skew also has a cause in the tree's structure. Its earliest
sinks were the symbol unit's own registers behind ``u_symbol_gate``, at one
depth, while the unit's stores lie one gate and one tree level deeper on the
same branch. The derivative's tree aims to remove that cause, so that the
symbol unit's registers and its stores arrive together, and to keep the skew
at or below 0.54 ns.

As built, the shorter trunk did not lower the insertion. With the main
design's tree the derivative's layouts read 2.76 to 2.97 ns of insertion and
0.58 to 0.59 ns of skew, with the lanes at both ends of the arrivals and the
whole symbol unit up to 70 ps ahead of the register mean. Evening the routed
tree out removed the spread but, at two-drive leaves, added up to 0.45 ns of
insertion. The derivative's tree therefore takes its buffers from the
four-drive size up, puts every level on the double-width rule, and is evened
out on the routed layout by its arrivals alone (the run record Derivative
floorplans). Its control trees are built after the last global placement.
On the kept layout the check reads 2.565 ns of insertion and 0.506 ns of skew
at the slow corner (1.162 and 0.275 ns at the fast corner), 34 ps under the
aim and 94 ps under the requirements' limit. The symbol unit's own registers
arrive with its stores, their mean within 33 ps of the stores', and the
earliest sink is a register of the regeneration. The gates keep their two depths
in the netlist, since the RTL is frozen, and the tree balances them. The main
design keeps its released tree.

Spare cells
-----------

From release 1.3 stepping B is the production base, and a functional change
after its base layers are made must cost only metal masks. Stepping B's ECO
therefore ends by adding spare cells, which such a change connects by wiring
alone. They go into free sites of the routed layout after the ECO's fixes, and
no placed cell moves. Stepping A and the derivative have no spares. The figures
of the spares as built come from the ECO run of the run record Spare cells in
stepping B.

Mix
~~~

The spares follow the netlist's own mix. We count the cells of the
synthesized netlist by function, every drive strength together and the forms
with an inverted input (nand2b, nor2b) with their plain gate, and give each
function to the spare kind that builds it. Flip-flops, clock gates and tie
cells are left out, and so are the wider AND, OR, NAND and NOR gates (8,965
cells). That leaves 105,972 of the 136,753 cells of the synthesis of RTL 1.1
(macros aside):

.. list-table::
   :header-rows: 1
   :widths: 14 42 12 10 22

   * - kind
     - cells counted
     - count
     - share
     - spare cell
   * - AND-OR
     - a21o, a21oi, a22oi, a221oi
     - 39,382
     - 37.2%
     - ``sg13g2_a21oi_1``
   * - inverter
     - inv
     - 19,866
     - 18.7%
     - ``sg13g2_inv_1``
   * - buffer
     - buf
     - 14,215
     - 13.4%
     - ``sg13g2_buf_2``
   * - NAND
     - nand2, nand2b
     - 10,749
     - 10.1%
     - ``sg13g2_nand2_1``
   * - OR-AND
     - o21ai
     - 8,584
     - 8.1%
     - ``sg13g2_o21ai_1``
   * - NOR
     - nor2, nor2b
     - 6,616
     - 6.2%
     - ``sg13g2_nor2_1``
   * - XOR
     - xor2, xnor2
     - 6,553
     - 6.2%
     - ``sg13g2_xor2_1``
   * - multiplexer
     - mux2
     - 7
     - 0.01%
     - ``sg13g2_mux2_1``

Counting the wider gates with the NAND and NOR gives the same mix. Each kind
is taken at its smallest drive, except the buffer, which is taken at the
netlist's most common size because a spare buffer mostly drives a long wire.
The netlist's most common AND-OR gate is the a22oi of the tap multiplexers,
but the spare is the smaller ``sg13g2_a21oi_1`` (9.07 against 10.89 um2), so
that three fit in the budget below where two a22oi would.

The spare flip-flop is ``sg13g2_sdfrbp_1``, the scan twin of the kit's reset
flip-flop ``sg13g2_dfrbp_1``, to which the scan swap maps that cell. We take
it because it has both Q and Q_N, so a change can use either polarity of the
stored bit without an inverter. The design's own flip-flops are
``sg13g2_sdfrbpq_1``, with Q only, and are 5.44 um2 smaller. Both have the
same active-low asynchronous reset and the same scan input and scan enable.

Every cluster holds two flip-flops and at least one gate of each of the eight
kinds, since a register-level fix can need any of them. The multiplexer is in
every cluster although synthesis built almost none (it builds the tap and read
multiplexers from AND-OR gates), because a multiplexer made of other spares
takes three of them (a NAND, a NOR and an AND-OR gate) in two levels. From one
of each kind the mix grows in the netlist's proportions for as long as the
spares and their tie cells stay within 2% of the cell area. The ECO script
multiplies each kind's share by a whole number, rounds, keeps at least one of
each, and raises the number while the next mix fits the budget. The AND-OR
gate, with over a third of the count, grows first, to two gates and then to
three. The next step adds a second inverter, which brings a cluster to
335.7 um2, over the budget of 324 um2 (section Grid and budget). A cluster then
holds:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - cell
     - count
     - area each (um2)
     - area (um2)
   * - ``sg13g2_sdfrbp_1``
     - 2
     - 68.95
     - 137.89
   * - ``sg13g2_a21oi_1``
     - 3
     - 9.07
     - 27.22
   * - ``sg13g2_inv_1``
     - 1
     - 5.44
     - 5.44
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 1 each
     - 7.26
     - 14.52
   * - ``sg13g2_buf_2``, ``sg13g2_o21ai_1``
     - 1 each
     - 9.07
     - 18.14
   * - ``sg13g2_mux2_1``
     - 1
     - 18.14
     - 18.14
   * - ``sg13g2_xor2_1``
     - 1
     - 14.52
     - 14.52
   * - ``sg13g2_tielo``, one for each spare
     - 12
     - 7.26
     - 87.09
   * - cluster
     - 24
     -
     - 322.96

The areas are the cells' sizes in the kit's LEF.

Grid and budget
~~~~~~~~~~~~~~~

The clusters stand on a square grid with a pitch of 175 um. Away from the
core's edges and the keep-outs, every point lies within half a pitch of a grid
point in x and in y, so along routed wiring a register is at most one pitch,
175 um, from the nearest cluster. That
much wire is about 44 fF, which a one-drive spare gate drives in about 0.4 ns
at the slow corner (the kit's Liberty), small against the 8.68 ns cycle, and
which also bounds the new wire on a clock leaf in stepping C. A finer pitch
costs area fast, because the cluster count grows with the square of the
inverse pitch.

The grid has 17 by 11 points, centred on the 3016.32 by 2003.40 um core,
which leaves 108 um from the outer columns to the east and west edges and
127 um from the outer lines to the north and south edges, so a register in a
corner of the core can be up to about 235 um from a cluster. Points that fall
into a keep-out are dropped, not moved, so the grid stays regular. On the
routed layout 23 of the 187 points lie in macros with their halos or in
channels, which leaves 164 clusters. Counted by area the result is about the
same. The placed rows of the 3039.36 by 2026.08 um die, which leave out the
macros and their halos, hold 5,188,739 um2, and 130,120 um2 of them lie in the
channels. The 5.06 mm2 left make about 165 squares of 175 by 175 um.

Before the spares stepping B's cells take 2,657,060 um2 at sign-off (release
1.2, run record Spare cells in stepping B), so 1 to 2% of the cell area is
26,600 to 53,100 um2, or 162 to 324 um2 for each of 164 clusters. Two
flip-flops and one gate of each kind, each with its tie cell, take 290.3 um2,
which is 1.79% over all clusters. An AND-OR gate with its tie cell adds
16.3 um2, and two of them bring a cluster to 323.0 um2. The 164 clusters then
take 52,966 um2, 1.99% of the cell area before the spares and 1.95% of the
2,710,028 um2 of cells in the final layout.

Ties, keep-outs and names
~~~~~~~~~~~~~~~~~~~~~~~~~

Every spare input is tied through a tie cell. A tie cell for each input pin,
as the main design gives its own tied inputs, would take 27 tie cells a
cluster and bring even the smallest cluster to 414 um2, 2.6% of the cell area.
Each spare therefore has one ``sg13g2_tielo`` of its own on its left, which
drives all its inputs. In the main design a shared tie net was stretched across
the die by repair, but the spares come after every repair and are fixed in
place and kept from sizing, so their tie nets stay a few um long. Outputs are
left open. With every input at 0, a spare flip-flop's clock, reset, scan input
and scan enable are tied and it sits in reset, with Q at 0 and Q_N at 1.
Stepping B's clock tree and its sinks, its scan chains and its reset trees
therefore stay those of release 1.1, and every spare output is known from
power-up. A change that uses a spare cuts its inputs from the tie net and
leaves the tie cell in place with its output open.

Spares stay out of the macros' halos (10 um) and the channels between facing
macros, which hold the registers at the SRAM pins. Because the grid points
there are dropped, a register in a channel lies farther from a cluster, about
450 um at the far end of a west channel, where the nearest grid column east of
the west stack is at x = 470 um.

The two rooms of stepping B are no keep-out. They were left at 40% density for
the buffers of stepping B's fixes, and the spares come after those fixes. A
later change on stepping B's base layers can add no cell and uses the spares,
while a stepping with new base layers can place its cells afresh. Five grid
points fall in the east room, and they are the only column between the east
stack and the column at x = 2,395 um, so dropping them would leave the
registers of the east channels a pitch farther from a cluster. In the ECO run
66 spares with their tie cells stand in the rooms. They take about 1,840 um2,
under 1% of the rooms' 0.20 mm2.

The ECO script finds the macros, the halos, the rows and the free sites by
query on the routed database, with the halo taken from the floorplan plan and
the channel width from the layout settings. A site under a placed cell is
taken, and so is a site under a clock net's wire on Metal1 or Metal2, or
within one site of it. The ECO holds the clock wires fixed, so that the tree
keeps its shapes, and the router then cannot reach the pins of a spare under
one. In a first round, with the spares on any free site, the router left 689
violations, 678 of them against clock nets (run record Spare cells in stepping
B). Wires of other nets over a spare are moved by the router. For each grid
point the script places the cluster's cells on the free sites nearest the
point within 70 um, the spare check's reach for a cell (0.4 pitch), largest
first, each with its tie cell on its left. The tie nets are routed with the
rest of stepping B's ECO, and the fill goes in after the spares.

Every spare is named ``spare_c<cluster>_<kind>_<index>``, with the cluster
numbered in three digits in grid order, the kind one of ``flop``, ``nand2``,
``nor2``, ``inv``, ``buf``, ``mux2``, ``a21oi``, ``o21ai`` and ``xor2``, and
the index counted from 0 (``spare_c065_flop_1``). Its tie cell adds ``_tie``
to that name and the tie net ``_tied``, because the written netlist, which the
sign-off's frozen check reads, may not give a net and a cell the same name.
Stepping B's sign-off configuration lists the cells by the prefix as added
cells, with the reason that they are spares for metal-only changes.

Stepping B's own checks know the spares. The ECO check counts a new flip-flop
as a spare when its name has the prefix and its clock is on a net that only a
tie cell drives, and the scan check leaves such a flip-flop out of its rule
that every scan flip-flop is on a chain. A spare check reads the routed DEF.
It requires a cluster within a quarter pitch (44 um) of every grid point
outside the keep-outs and none elsewhere, no spare in a keep-out, neighbouring
clusters a mean of one pitch apart (within 5%), and the same content in every
cluster, with two flip-flops and at least one gate of each kind. It holds
every spare input on a net that a spare tie cell drives, every output open,
and the spares' share to 1 to 2% of the cell area. Each check is seen to fail
once on a bad input. The ECO check's self-test puts a spare's clock on a clock
net, and the scan check's puts a spare flip-flop on a chain's clock net. The
spare check's self-test takes a spare flip-flop's clock off its tie cell, puts
it on a clock net, and removes a cluster.

The tie nets are routed into a finished layout, and the router moves
neighbouring wires, so stepping B is re-closed at its limits after the spares
and its hold margin and slews are read again. In the run of the run record
Spare cells in stepping B the router left no violation. That run's sign-off,
of the timing, electrical, clock, frozen, placement, routing and antenna
groups only, read hold at +0.054 ns at the fast corner as before and setup at
the slow corner at +0.713 ns against +0.717 ns, and the ECO check read a skew
of 0.574 ns at the slow corner against 0.575 ns. That record gives the spares
by kind, stepping B's other figures before and after the spares, and the
checks that were not run.

Stepping C
----------

Stepping C (``pic_c``) makes the first functional change on stepping B's
spares, in metal and via layers only. It adds ``STATUS[3]`` (error), which an
event of ``LATE_WINDOW``, ``ABANDONED``, ``RES_DROP`` or ``SYM_DROP`` sets and a
write to ``STATUS`` clears, and reads ``ID[15:8]`` as 0x02 (the Voltri-PIC
interface, section Stepping C). Driver software can then poll one bit each
frame and read the four counters only when it is set. Steppings A and B and
the derivative keep ``ID[15:8]`` = 0x01 and have no ``STATUS[3]``. RTL 1.1 and
the locked testbench stay as released. The RTL change, the model's change and
the bench's change are patches that make applies to copies in the build
folder. The bench's patch expects ``ID`` per stepping and adds a case with
every case of the interface's table. Stepping C is held to stepping B's limits
with a power goal of 65 mW, in a locked limits file of its own.

The ECO
~~~~~~~

The patched RTL is synthesized as the main design's RTL is, and the
sign-off's equivalence check compares stepping C's final netlist with that
netlist. The ECO script compares the two synthesized netlists at the
sequencer's register block and finds what the patch adds there: the flip-flop
``status_error`` with its set and clear logic, bits 3, 8 and 9 of the read
multiplexer ahead of the read-data register, and the symbol unit's new output,
which is 1 when its drop step is not zero. An input of the new logic is taken
from stepping B's netlist where a net there carries it. The count events and
the write strobe are signals of the RTL and may have kept nets of their own,
while a decode of a write to ``STATUS`` may not exist at all, since ``STATUS``
was read-only. The rest is mapped onto spares. For each gate the script finds by query the nearest free spare of its
type to the pins that the gate joins, marks it used and connects it. A used
spare keeps its name and its place. A net of stepping B that the change
extends was sized for its old loads alone, so each such branch is timed on
estimated wires, and one that would take its net past the aim gets a spare
as a repeater (the risk table below).

Only the changed nets are routed. A net that gains a load keeps its wires and
gets a branch, and a net whose driver or loads change loses its wires and is
routed again, on Metal1 to Metal4. Every other wire is held, and the fill
stays as it is. The bar is the sign-off's metal-only check, its frozen base
layers: the same cells in the same places, fill included. Within it the aim
was five masks, Metal1 to Metal3 with Via1 and Via2. On the layout of RTL 1.2
the change takes seven, Metal1 to Metal4 with Via1 to Via3, and Via4, Metal5,
TopVia1 and TopMetal1 stay unchanged, which the sign-off holds by its frozen
layers. The read-data registers there stand up to 400 um from the gates that
drive them, so the spares and their repeaters lie far apart, and on Metal1 to
Metal3 alone the route did not close (the run record Release 1.4). Signal nets
without a non-default rule that lie on those seven masks alone may be routed
again where a new wire meets them. A comparison of stepping C's routed layout
with stepping B's, layer by layer, gives the layers that changed.

Stepping C's own checks read its layout as stepping B's do: the layers that
changed against stepping B, the clock check, the ECO check against stepping B's
layout (no cell moved, setup kept at both corners, and no spare of stepping B
clocked but the new flip-flop that the ECO chose), the spare check with the
spares that the ECO's record names as used (each input driven and an output
loaded, every other spare still tied with its outputs open), equivalence with
the patched RTL's netlist, the scan flush, which finds the new flip-flop on its
chain since its clock is no longer tied, and the reset check, whose bench is a
patched copy that expects stepping C's ``ID``. A proof on the patched RTL
holds ``STATUS.error`` and the four counters to the interface's table from any
state of the sequencer and the symbol unit, which covers an event at a
saturated counter and every alignment of an event with a clear, where the
bench case reaches one alignment and no saturation; from the core reset it
also shows that no ``LATE_WINDOW`` or ``ABANDONED`` event meets a register
write. Faults planted in copies of the RTL must each fail it. The run record Stepping C lists the spares used by type, says which of
the events and the write decode came from existing nets and which from spares,
and gives the new flip-flop's leaf and its sinks, the chain it joined, the
added wire by layer, the layers that changed, and the timing of the changed
paths before and after.

Clock, reset and scan of the new flip-flop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The new flip-flop must see every edge of ``clk``. The register block's clock
is gated by register writes and has no edge while a window runs, so a
flip-flop on it would miss a tick that ``LATE_WINDOW`` counts and a window that
a front-end reset abandons (M-2 in the Voltri-PIC design review). It therefore
takes the ungated ``clk`` of the sequencer's status counters, from one leaf of
that tree.

The kit's fanout limit of 8 binds the tree's leaves, and a metal-only change
can add no buffer, so the leaf must have at most seven sinks. On the layout
of RTL 1.1 stepping B's skew was 0.575 ns at the slow corner against the limit
of 0.6 ns (its own clock check, run record Layout 1.1), a margin of 25 ps. A
two-drive leaf buffer, the
size of most leaves, slows by about 2.2 ps for each fF of load at the slow
corner (the kit's Liberty). The new clock pin (2.7 fF) and up to 175 um of wire
(about 44 fF) can therefore delay every sink of the leaf by about 0.1 ns, four
times the margin. The leaf must then have no late sink: its latest sink, with
that delay added, must still arrive before the tree's latest sink, so that the
skew cannot grow. A leaf beside the
spare flip-flop keeps the new wire, and the added delay, short. The sign-off's
frozen rule keeps the clock tree's cells, places and sinks, with the new
flip-flop as its one listed exception, and stepping C's own clock check holds
the insertion to 3.0 ns, the skew to 0.6 ns and the clock slew to 1.0 ns at
both corners.

The flip-flop takes the core reset from a nearby buffer of the core reset
tree with at most seven loads, since those trees give a buffer at most eight,
and the reset check shows ``STATUS[3]`` known after each reset.

The stepping keeps full scan, so the new flip-flop joins a chain. It goes into
one of the ``clk`` chains 0 to 6, never chain 7, which shifts on ``fe_clk``. At
the fast corner that tree arrives at about 0.3 ns and the ``clk`` tree at 0.9
to 1.1 ns, so a ``clk`` flip-flop on chain 7 would miss shift-mode hold by
about 0.5 ns (M-4). It goes into one hop of the chain whose two flip-flops
share its leaf or a neighbouring one, so that the three clocks arrive together,
and takes its scan enable from the nearest buffer of the ``scan_en`` tree with
at most seven loads. That chain grows by one flip-flop. A metal-only change
can add no hold cell, so the shift-mode hold of the two new hops is read at the fast corner, and the scan flush shifts
a pattern through the grown chain.

Release 1.4 lays out all four levels again from RTL 1.2, and ``make release``
holds each routed DEF to the hashes in ``runs/release_1_4_layouts.sha256``.

Risks
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - risk
     - plan
   * - stepping B's tie nets routed into a finished layout
     - The router moves neighbouring wires, so stepping B's hold margin
       (+0.054 ns) and slews are read again after the spares. Both held
       (run record Spare cells in stepping B).
   * - a new sink on a leaf clock net
     - The leaf slows by up to about 0.1 ns, and the skew is within 25 ps of
       its limit. We take a leaf with no late sink and keep the wire to it
       short.
   * - count events that are no single net after synthesis
     - Rebuilt from spares, at a cost in gates and wire. The symbol drop event
       is new, the OR of the symbol unit's seven-bit drop step, which
       synthesis may have merged with the counter's clear. Built from
       two-input gates it takes more NAND and NOR gates than one cluster
       holds, and wire from the symbol unit to the register block.
   * - a cluster far from the register block
     - Its wires add delay to the internal path from the new flip-flop
       through the read multiplexer to the read-data register. The register
       port's output budget is not at risk, because ``reg_rdata`` leaves from
       a register.
   * - hold or antennas on a new net
     - No delay cell or diode can be added. A hold miss is mended with spare
       buffers and inverters, and an antenna by the router's own layer changes
       within the layers that the change routes.
   * - a long new branch on a weak existing driver
     - The ECO judges each branch by the timing engine at the slow corner,
       on wires estimated from the placement, and gives a branch that would
       take its net past 0.75 ns a repeater: of the nearest free spares that
       pass their input (a buffer, an XOR or a multiplexer with the other
       inputs on their tie cells) or pairs of inverters, the one with the
       lowest estimate. The estimate can read a third low on a long branch,
       so the last stage extracts the routed change and writes no layout
       where a pin is over its transition or capacitance limit (run record
       Release 1.6).
   * - a changed net that already runs on Metal4 or Metal5
     - Routing it again changes those masks and misses the five-mask aim. On
       the layout of RTL 1.2 the change takes Metal4 and Via3 (seven masks);
       the layer comparison shows it, and the run record gives the cause.

What was run
------------

The pass counts, the worst split and the schedule estimate come from
``scripts/pass_schedule.py``. The word-length figures are worked by hand from
the formulas given. The window spans are measured by the bench's workload run,
at 12 and 24 lanes in builds made for the purpose. The bench's twelve runs
pass on the RTL. The area figures come from synthesis, and the outline,
utilization and chain lengths from placement. The clock tree, routing, hold
with the delay cells, the GDS and whole sign-off runs have been run (the run
records list them). Both steppings, stepping B's ECO and every own check were
run in one ``make release`` from a clean checkout, which gave SIGNOFF PASS for
both with the sign-off's release bars (the run record Release 1.0), and again
for release 1.1 (the run record Release 1.1). The derivative's floorplans,
placements, global routes, clock trees and area by stage are recorded in the
run record Derivative floorplans. Release 1.2's ``make release`` built both
layouts from a clean checkout and gave SIGNOFF PASS for both steppings and the
derivative, with the main design's routed layouts byte-identical to release
1.1's (the run record Release 1.2). Release 1.4 lays out all four levels
again from RTL 1.2; its sign-off runs are in the run record Release 1.4.

The spare mix is counted from the synthesized netlist of RTL 1.1, the cluster
areas come from the kit's LEF, the delay per fF from the kit's slow-corner
Liberty, and the placed rows from the main design's floorplan and its DEF.
These are worked from those files. The grid's cluster count and the spares
as built come from stepping B's ECO run, and the run record Spare cells in
stepping B gives them with stepping B's figures after the spares. The spares'
area in the rooms is summed from that run's list of placed spares. Stepping
C's ECO and sign-off are in the run record Stepping C, and those on the layout
of RTL 1.2 in the run record Release 1.4.
