Voltri-PIC interface
====================

Voltri-PIC takes the samples of two receive antennas from the front end, the
first symbol estimates from the rake block and its configuration from a
register port. It returns the cleaned residual of both antennas to the rake
bank and the second-stage soft symbols to the decoder. The samples arrive on
``fe_clk``, and everything else is on ``clk``. This document gives what a
testbench or a neighbouring block sees at these ports and registers. The
signal processing behind them, bit for bit, is in the Voltri-PIC plan
(section Arithmetic).

Receiver time
-------------

Time at the ports is counted in chips of the frame. The frame has 38,400
chips (0 to 38,399), and its origin is the first chip that the front end
delivers after ``fe_rst_n`` is released. Window ``wf`` (0 to 299) covers frame
chips 128 wf to 128 wf + 127. User ``u`` has ``Nsym(u) = 38400 / SF`` symbols
in a frame, and symbol ``m`` covers the user's chips SF m to SF m + SF - 1.

A finger with a chip delay ``d`` sees user chip ``n`` at receiver chip
``n + d``. Two symbol numbers describe which symbols a window can touch, for
any delay from 0 to 63::

    m_low(u, w)  = floor(((128 w - 63) mod 38400) / SF)
    m_high(u, w) = floor((128 w + 127) / SF)

Symbols are compared modulo ``Nsym(u)``.

Window ``wf`` is processed when the front end has delivered frame chip
128 wf + 383 (both phases). We call that moment the tick of window ``wf``. It
follows the ``fe_valid`` of that chip's phase-1 sample by less than one chip
(30 ``clk`` cycles). The window starts at its tick, or later if the code rows
of the window before are still being written or a register access is in
progress, and then waits for them. The block finishes a window's processing
before the next tick, and then sends its residual and its completed soft
symbols.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 10 56

   * - port
     - dir
     - width
     - clock
     - use
   * - ``clk``
     - in
     - 1
     -
     - core clock, 115.2 MHz (30 cycles a chip)
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``fe_clk``
     - in
     - 1
     -
     - front-end clock, 30.72 MHz (8 cycles a chip), asynchronous to ``clk``
   * - ``fe_rst_n``
     - in
     - 1
     - async
     - front-end reset, active low
   * - ``fe_valid``
     - in
     - 1
     - ``fe_clk``
     - one sample instant of both antennas
   * - ``fe_data``
     - in
     - 32
     - ``fe_clk``
     - sample word
   * - ``est_valid``
     - in
     - 1
     - ``clk``
     - rake estimate offered
   * - ``est_data``
     - in
     - 64
     - ``clk``
     - rake estimate
   * - ``est_ready``
     - out
     - 1
     - ``clk``
     - estimate taken
   * - ``res_valid``
     - out
     - 1
     - ``clk``
     - residual word offered
   * - ``res_data``
     - out
     - 40
     - ``clk``
     - residual word
   * - ``res_ready``
     - in
     - 1
     - ``clk``
     - rake bank takes the residual word
   * - ``sym_valid``
     - out
     - 1
     - ``clk``
     - soft symbol offered
   * - ``sym_data``
     - out
     - 32
     - ``clk``
     - soft symbol
   * - ``sym_ready``
     - in
     - 1
     - ``clk``
     - decoder takes the soft symbol
   * - ``reg_req``
     - in
     - 1
     - ``clk``
     - register request
   * - ``reg_we``
     - in
     - 1
     - ``clk``
     - 1 for a write
   * - ``reg_addr``
     - in
     - 8
     - ``clk``
     - word address
   * - ``reg_wdata``
     - in
     - 32
     - ``clk``
     - write data
   * - ``reg_ack``
     - out
     - 1
     - ``clk``
     - one-cycle acknowledge
   * - ``reg_rdata``
     - out
     - 32
     - ``clk``
     - read data, valid with ``reg_ack``
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     -
     - test mode
   * - ``scan_in``
     - in
     - 8
     -
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     -
     - scan chain outputs

The input and output delays that the block is built for, and how its outputs
are driven, are given in the Voltri-PIC integration notes (section Port
budgets).

Clocks and resets
-----------------

The two clocks are asynchronous to each other. Both resets assert
asynchronously and are released inside the block on the clock of their own
domain, two cycles after the pin rises. Each reset must stay low for at least
4 cycles of its own clock, with both clocks running.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - reset
     - effect seen at the ports
   * - ``rst_n`` alone
     - The core and every register return to their reset values, with
       ``CTRL.run`` = 0 and every counter at 0. ``est_ready``,
       ``res_valid``, ``sym_valid`` and ``reg_ack`` are low from the
       assertion until two ``clk`` cycles after the release. The front end
       keeps writing samples and counting the frame. The finger table keeps
       its contents. Software writes the user registers again and sets
       ``CTRL.run``, and the block restarts as described under Restart.
   * - ``fe_rst_n`` alone
     - Samples offered during the reset are dropped, and the frame origin
       moves to the first chip delivered after it. The core abandons the
       window in progress (``ABANDONED`` counts it), starts no window while
       ``STATUS.hold`` is 1, and restarts by itself when the hold clears if
       ``CTRL.run`` is 1. Registers keep their values.
   * - both
     - As ``rst_n`` alone, with the frame origin moved as for ``fe_rst_n``.

A transfer in progress when ``rst_n`` asserts is lost. A residual word or a
soft symbol that was offered and not taken is not offered again, and a
register request that was not acknowledged is served after the reset if the
master still holds it. The core reset ends at the second ``clk`` edge after
``rst_n`` rises. A register request held in the first cycle after that is
taken in that cycle and acknowledged with the latency given under Register
port. An estimate offered then waits until the intake opens after the
restart.

A ``rst_n`` that asserts in the one cycle in which a ``FINGER_HI`` write stores
its word can leave that finger word unknown. All other finger words are kept.

Restart
-------

The block processes windows only after a restart. A restart begins when
``CTRL.run`` goes from 0 to 1, and when ``STATUS.hold`` clears while
``CTRL.run`` is 1. The block waits until the front end is within chips 32 to 95
of a window, takes that window's index ``W``, and sets
``wf0 = (W + 2) mod 300``. ``WINDOW[24:16]`` then shows ``wf0``. When
``W`` is taken, the block clears every estimate and every soft-symbol sum.
A word waiting in the input buffer stays, and is decided against
``m_low(u, wf0)`` once the intake opens. The block also cuts a residual output
in progress (``RES_DROP`` counts it) and drops the soft symbols not yet sent
(not counted). The status counters keep their
values. From then on the estimate intake is open between windows. The block
prepares the code generators and then sets ``STATUS.done``. The first window
it processes is ``wf0``, at its tick, and every window after it follows in
order.

Once ``W`` is taken, the preparation needs at most 330 chips, and the tick of
``wf0`` comes 545 to 608 chips after ``W`` was taken. ``STATUS.done`` clears
when ``CTRL.run`` is cleared, when ``STATUS.hold`` rises and on a core reset.
Because the block sees nothing before window ``wf0``, the first symbols that it
sends for each user hold only what was received from frame chip 128 wf0 on.

Front-end samples
-----------------

Each ``fe_valid`` carries one sample instant of both antennas, as 8-bit two's
complement values:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - bits
     - field
   * - [31:24]
     - antenna 1, Q
   * - [23:16]
     - antenna 1, I
   * - [15:8]
     - antenna 0, Q
   * - [7:0]
     - antenna 0, I

Valids alternate between phase 0 and phase 1 of a chip, and the block counts
valids, not cycles. Consecutive valids must be at least 4 ``fe_clk`` cycles
apart, and in normal operation they come every fourth cycle. A front end that
leaves out a valid shifts every later sample by half a chip, which the block
cannot detect.

After ``fe_rst_n`` rises, ``fe_valid`` must stay low for at least 8 ``fe_clk``
cycles. The first valid after that carries phase 0 of frame chip 0. Valids
during the reset and during those 8 cycles are dropped. The interface cannot
stall, so the block must take every sample that comes.

Rake estimates
--------------

The rake block sends one first estimate for each symbol of each user:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - bits
     - field
   * - [63:61]
     - user ``u``
   * - [60]
     - ignored
   * - [59:48]
     - symbol ``m`` in the frame, 0 to ``Nsym(u)`` - 1
   * - [47:16]
     - ignored
   * - [15:0]
     - estimate, signed, on the scale of the soft symbols

A word is transferred in a cycle where ``est_valid`` and ``est_ready`` are both
high. Once ``est_valid`` is high, ``est_valid`` and ``est_data`` must hold
until the transfer. The block takes each word into a one-word input buffer
and decides on it in the following cycles. ``est_ready`` is 1 while the
intake is open, the buffer is empty and no window event is waiting, so a word
is taken at most every fifth cycle.

The intake is open while the core is out of reset, ``CTRL.run`` is 1,
``STATUS.hold`` is 0, the current restart has taken ``W`` and no window is
being processed. It is also open while the code rows are written after a
window. It closes for one cycle at each window start, window end and restart.
A window event that meets a word being decided waits for the decision, and
then takes 8 cycles to move ``m_low(u)``, during which ``est_ready`` is 0.

The block compares ``m`` with ``m_low(u)``, which is ``m_low(u, w_next)`` for
the next window to be processed (``wf0`` after a restart, ``wf + 1`` once
window ``wf`` has ended). With ``dist = (m - m_low(u)) mod
Nsym(u)``:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - outcome
   * - ``dist`` < 16
     - Stored for symbol ``m``, replacing an earlier estimate of the same
       symbol. If a window has started since the last restart and ``m`` is at
       most ``m_high(u, w)`` of the last started window ``w``, ``LATE_EST``
       counts it. A late estimate is still used by later term requests.
   * - ``dist`` >= ``Nsym(u)`` / 2
     - Stale. Dropped and counted by ``STALE_EST``.
   * - otherwise
     - Too early. The word stays in the buffer and ``est_ready`` stays 0. The
       block decides on it again each time ``m_low(u)`` moves, and every later
       word waits behind it.

The rake must send ``m`` below ``Nsym(u)``. For a larger ``m`` the block
takes ``dist = m - m_low(u)`` without the wrap and applies the same table, so
such a word is stale unless it lies less than ``Nsym(u)`` / 2 above
``m_low(u)``. A stored word then stands for the symbol ``dist`` after
``m_low(u)``, which near the frame end is symbol ``m - Nsym(u)`` of the next
frame (2409 at SF 16 is used as symbol 9). The rule does not look at the
user's enable.

An estimate is in time when the block takes it before the tick of the first
window that touches its symbol. For the latest such symbol (SF 128, seen at a
delay of 63 chips) the tick comes 193 chips after the symbol's last chip has
arrived. An estimate that the block does not hold when a stage-1 term needs it
is taken as zero, and ``MISSING_EST`` counts the term request. A finger
requests a term for every symbol that it touches in the window, in its
regeneration pass and again in its despread-only pass if its group has one.
Only the first request counts, so a missing estimate counts once for each
finger, symbol and window.

Cleaned residual
----------------

After stage 2 of window ``wf``, the block sends 256 residual words, in the
order chip 0 phase 0, chip 0 phase 1, chip 1 phase 0, and so on to chip 127
phase 1:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - bits
     - field
   * - [39]
     - 1 on the first word of a window
   * - [38]
     - sample phase
   * - [37:36]
     - 0
   * - [35:27]
     - antenna 1, Q
   * - [26:18]
     - antenna 1, I
   * - [17:9]
     - antenna 0, Q
   * - [8:0]
     - antenna 0, I

Each component is a signed 9-bit value in units of the input LSB, saturated.
A stream with no active finger carries its samples unchanged. A word is
transferred in a cycle where ``res_valid`` and ``res_ready`` are both high,
and ``res_valid`` stays high with the same word until then. The words of a
window come at up to one a cycle, in the gaps between the block's passes.

If the earlier window's words are not all sent when the next window ends, the
rest of the earlier window is cut and the new window starts at its first
word. A word already on offer stays on offer until it is taken. ``RES_DROP``
counts the cut when words other than the one on offer were left. A restart
cuts the output in the same way. A window that is not processed (late or
abandoned) sends no words, and a late one is also counted by ``RES_DROP``. The
words of every window that is sent are therefore a prefix of that window, in
window order.

Soft symbols
------------

When window ``wf`` ends, every symbol ``m`` in
``[m_low(u, wf), m_low(u, wf + 1))`` of each enabled user is complete, and the
block sends them, users in order 0 to 7 and symbols in increasing order:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - bits
     - field
   * - [31:29]
     - user ``u``
   * - [28:17]
     - symbol ``m``
   * - [16]
     - 1 if the block held no rake estimate of the symbol at the window end
   * - [15:0]
     - soft symbol, signed, saturated

At SF 16 a window completes 8 symbols of a user, and at SF 128 one. The
handshake is as for the residual. If the next window starts before the block
has sent all of them, the symbol on offer stays until it is taken, the rest
are dropped and ``SYM_DROP`` counts each one. The symbols of a window that is
skipped as late or abandoned are not sent and not counted, and neither are
those dropped by a restart.

Register port
-------------

One transfer completes in the cycle where ``reg_req`` and ``reg_ack`` are both
1. The master holds ``reg_req``, ``reg_we``, ``reg_addr`` and ``reg_wdata``
until the acknowledge, and may present the next transfer in the following
cycle. The block takes a request in the first cycle in which it sees
``reg_req`` while it is free. It is free when the core is out of reset, no
window is being processed, no tick is waiting for its window to start and the
acknowledge of the previous transfer is past. An access can therefore wait for
up to one window's processing. An access executes in the third cycle after the
one in which it is taken, and ``reg_ack`` comes in the fourth, or in the sixth
for a read of a finger word. ``reg_ack`` is a one-cycle pulse, and
``reg_rdata`` is valid in that cycle (0 for a write). A read returns the value
in the cycle before the acknowledge. Unmapped addresses read as 0 and ignore
writes, and so do writes to read-only registers. Bits outside a register's
listed fields read as 0.

.. list-table::
   :header-rows: 1
   :widths: 12 22 16 50

   * - address
     - name
     - access
     - fields
   * - 0x00
     - ``ID``
     - R
     - [31:16] 0x5049, [15:8] 0x01, [7:0] ``LANES``
   * - 0x01
     - ``CTRL``
     - RW
     - [0] run
   * - 0x02
     - ``STATUS``
     - R (stepping C: write clears [3])
     - [0] done (restart complete, windows may run), [1] hold (front end in
       reset), [2] busy (always 0 when read)
   * - 0x03
     - ``WINDOW``
     - R
     - [8:0] last window started, [24:16] ``wf0`` of the last restart
   * - 0x04
     - ``WINDOW_CYCLES_MAX``
     - R, write clears
     - [15:0] longest window span, in ``clk`` cycles
   * - 0x05
     - ``LATE_WINDOW``
     - R, write clears
     - [15:0] windows skipped because the previous one was still running
   * - 0x06
     - ``ABANDONED``
     - R, write clears
     - [15:0] windows abandoned on a front-end reset
   * - 0x07
     - ``MISSING_EST``
     - R, write clears
     - [15:0] stage-1 terms regenerated as zero
   * - 0x08
     - ``LATE_EST``
     - R, write clears
     - [15:0] estimates taken after their symbol was touched
   * - 0x09
     - ``STALE_EST``
     - R, write clears
     - [15:0] estimates dropped as stale or out of range
   * - 0x0A
     - ``RES_DROP``
     - R, write clears
     - [15:0] windows whose residual was cut or skipped
   * - 0x0B
     - ``SYM_DROP``
     - R, write clears
     - [15:0] soft symbols dropped
   * - 0x10 + u
     - ``USER_CODE[u]``
     - RW
     - [23:0] scrambling code number ``n``
   * - 0x18 + u
     - ``USER_CFG[u]``
     - RW
     - [0] enable, [2:1] sf_code, [9:3] channelization index ``k``,
       [23:16] w1, [31:24] w2
   * - 0x80 + 2f
     - ``FINGER_LO[f]``
     - RW
     - finger word [31:0]
   * - 0x81 + 2f
     - ``FINGER_HI[f]``
     - RW
     - finger word [63:32]

Counters saturate at 0xFFFF, and a write of any value clears one. A count in
the cycle of its clear is kept, except for ``RES_DROP``, where the clear wins
(only a restart can meet that clear). Every register resets to 0 except
``ID``.

A window's span starts in the cycle in which the lanes begin to load the
finger words of its first pass, and ends in the first cycle after its last
pass has drained and every segment of that pass has been taken by the symbol
unit. ``WINDOW_CYCLES_MAX`` keeps the largest span since it was last cleared,
over the windows that were not abandoned. The bench reports it as
``FIGURE window_cycles``, and ``ID[7:0]`` as ``FIGURE lanes``.

``USER_CFG[u]`` sets the spreading factor ``SF = 16 << sf_code`` (16 to 128),
and only the low log2(SF) bits of ``k`` are used. The weights w1 and w2 are
unsigned, with 128 standing for 1.0. The scrambling code number selects the
uplink long scrambling sequence, and ``k`` the channelization code, as in
3GPP TS 25.213, Spreading and modulation (FDD), sections 4.3.2.2 and 4.3.1.1.
The block regenerates only users whose enable is 1.

Finger ``f`` (0 to 63) is finger ``j`` of user ``u`` on antenna ``a``, with
``f = 8u + 4a + j``. Its word is:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - bits
     - field
   * - [63]
     - enable
   * - [62:56]
     - delay ``D`` in half chips, 0 to 127
   * - [55:48]
     - unused: stored and read back, ignored by processing
   * - [47:36]
     - channel estimate, I, signed
   * - [35:24]
     - channel estimate, Q, signed
   * - [23:12]
     - regeneration amplitude, I, signed
   * - [11:0]
     - regeneration amplitude, Q, signed

The finger's sample phase is ``D mod 2`` and its chip delay ``d = D / 2`` (0 to
63). The rake should scale each user's channel estimates so that its strongest
finger has a magnitude of at least 1,024, because the word lengths are set for
that (Voltri-PIC plan, section Word lengths). A finger is active in a window
when its enable and its user's enable are both 1. The finger words live in a
memory that no reset clears, so software writes all 64 before it first sets
``CTRL.run``.

A ``FINGER_LO`` write goes to a single staging register common to every
finger. A ``FINGER_HI[f]`` write stores its data together with the staged low
word as finger ``f``'s word. Software therefore writes the low half of a
finger and then its high half. A read of either half returns the word stored
in the finger table.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - register access while a window is processed
     - Waits until the window has ended, then is served, also while the
       code rows are written.
   * - tick while a register access is in progress
     - The window starts once the access has been acknowledged.
   * - tick while the code rows of the previous window are written
     - The window waits and starts when the rows are written.
   * - write to an enable, a weight or a finger word used by the window in
       progress
     - Waits for the window's end and takes effect from the next window that
       starts. A window always uses the values it found at its start.
   * - write acknowledged less than one chip before a tick
     - Takes effect from that window or the next. The order is free.
   * - write to ``USER_CODE``, sf_code or ``k`` while ``CTRL.run`` is 1
     - Acknowledged and ignored. The other fields of ``USER_CFG`` are
       written.
   * - ``FINGER_HI`` write after a ``FINGER_LO`` write of another finger
     - Stores the staged low word with it. The order of the two halves is
       not free.
   * - register access and the window's own reads of the finger table
     - Cannot meet, because accesses are served only between windows.
   * - estimate offered while a window is processed
     - ``est_ready`` stays low until the window ends.
   * - estimate offered in the chip before a tick
     - Is used by that window or only by the next. The order is free.
   * - estimate and register access in the same cycle
     - Both are served. The order is free.
   * - estimate too early, late or stale
     - As in the table under Rake estimates.
   * - ``res_ready`` low for a long time
     - The window is cut when the next window ends, as under Cleaned
       residual.
   * - ``sym_ready`` low for a long time
     - The remaining symbols are dropped when the next window starts, as
       under Soft symbols.
   * - residual and soft symbols of one window
     - Go out independently. Their order relative to each other is free.
   * - tick while the previous window is still being processed
     - The new window is skipped. ``LATE_WINDOW`` and ``RES_DROP`` count it,
       its code rows are still written, and the next tick starts the window
       after it. The same holds for a tick that comes while an earlier tick
       still waits for its window to start. This needs ``clk`` far below its
       rated frequency. Which estimates the block takes from the skip until
       the next window has ended is then free.
   * - ``CTRL.run`` cleared
     - No window starts from the next tick on. Outputs already started go
       out in full.
   * - ``CTRL.run`` written 1 while it is 1
     - No effect.
   * - ``fe_rst_n`` during a window
     - The window is abandoned and counted by ``ABANDONED``. Its residual and
       symbols are not sent.
   * - ``fe_rst_n`` while residual words or symbols are being sent
     - They continue until the restart takes ``W``, which drops the rest as
       under Restart.
   * - ``rst_n`` during any transfer
     - As under Clocks and resets.

Test ports
----------

In functional operation ``scan_en`` and ``test_mode`` are 0. For scan shift
both are 1 and both clocks run at 40 ns. The resets then act straight from
their pins, and every clock gate is open. There are 8 chains. Chains 0 to 6
shift on ``clk`` and chain 7 on ``fe_clk``, each from ``scan_in[i]`` to
``scan_out[i]``. How the flip-flops are split among the chains is given in
the Voltri-PIC plan (section Modes and scan).

Stepping C
----------

Stepping C (``pic_c``) is stepping B with two registers changed, so that driver
software can poll a single bit for the four drop and skip counters and tell the
steppings apart. Everything else in this document holds for stepping C as it
stands. Steppings A and B and the compact derivative read ``ID[15:8]`` as 0x01,
read ``STATUS[3]`` as 0 and ignore writes to ``STATUS``.

.. list-table::
   :header-rows: 1
   :widths: 12 14 18 28 28

   * - address
     - name
     - field
     - steppings A and B, derivative
     - stepping C
   * - 0x00
     - ``ID``
     - [15:8]
     - 0x01
     - 0x02
   * - 0x02
     - ``STATUS``
     - [3] error
     - 0, writes ignored
     - set by a counter event, cleared by a write of any value

A counter event is a cycle in which ``LATE_WINDOW``, ``ABANDONED``,
``RES_DROP`` or ``SYM_DROP`` has something to count: a window skipped at its
tick (counted by ``LATE_WINDOW`` and ``RES_DROP``), a window abandoned on a
front-end reset, a residual output cut with words left besides the one on offer,
or soft symbols dropped besides the one on offer, as under Cleaned residual and
Soft symbols. A cut that leaves only the word or symbol on offer counts nothing
and is no event. ``STATUS.error`` is 1 from the cycle
after an event. It stays 1 until a register-port write to ``STATUS`` executes in
a cycle without an event, and reads 0 from the cycle after that write. The bit
follows the events alone, whatever the counters do with them.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - one event of any of the four kinds, alone
     - ``STATUS.error`` is set, and the counter counts as in the other
       steppings.
   * - event while its counter holds 0xFFFF
     - ``STATUS.error`` is set, and the counter stays at 0xFFFF.
   * - ``RES_DROP`` event in the cycle in which a write clears ``RES_DROP``
     - The counter reads 0, because its clear wins, and ``STATUS.error`` is
       set.
   * - event in the cycle in which a write to ``STATUS`` executes
     - ``STATUS.error`` stays set.
   * - write to ``STATUS`` with no event in its cycle
     - ``STATUS.error`` reads 0 afterwards. The counters keep their values.
   * - write to ``STATUS`` while the bit is 0
     - No effect.
   * - ``rst_n`` while the bit is 1
     - ``STATUS.error`` reads 0 in the first access after the reset.
   * - ``fe_rst_n`` alone while the bit is 1
     - The bit stays 1. A window abandoned by that reset is itself an event.
   * - read of ``STATUS`` whose value is taken in the cycle of the first
       event
     - Returns the bit as it was before the event (0). The next read
       returns 1.

A write to ``STATUS`` is acknowledged with ``reg_rdata`` at 0, as every write
is, and changes no other field. Because the port serves no access while a
window is processed, a clear can meet only the events that fall between
windows, such as the residual cut of a restart.
