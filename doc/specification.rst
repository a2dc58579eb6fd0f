Ennadai-GMPD specification
==========================

Ennadai-GMPD demaps four ODU4 streams into ODU2 tributaries by the Generic
Mapping Procedure (GMP) and hands each tributary to the ODU switch as a smooth
gapped stream of 16-byte beats. Each line port delivers one deframed ODU4 at
128 bits per cycle on its own recovered clock. A port partition (``gmpd_port``)
demaps the stream into up to ten ODU2 tributaries of eight 1.25G tributary
slots each, buffers every tributary in an elastic buffer, and paces its readout
with a fractional phase accumulator. The top (``gmpd_top``) holds four copies
of the partition, a loop filter shared by the tributaries of all four ports, the per-tributary
counters and the APB registers.

The design is built in ASAP7 as two levels. The partition is hardened once and
placed four times. Interface details, the register map and the rules where
requests meet are in the interface reference (Ennadai-GMPD interface, all
sections). Frame and mapping terms follow ITU-T G.709, "Interfaces for the
optical transport network", clauses 15 to 19. Where this specification
simplifies the recommendation, this specification rules.

This specification describes release 1.1, a functional ECO of release 1.0's
routed top. The two releases differ only in the error counters (Top,
Counters). Ports, registers, addresses, latencies and the rules where requests
meet are the same in both.

Release 2.0 is the same design at ten tributaries a port, with release 1.1's
error counters. The tributary count is set when the design is built, by the
define ``GMPD_TRIBUTARIES`` that ``gmpd_pkg`` reads (6 when it is not given).
Units, ports, clocks, modes, budgets and targets are those of release 1.x.
Where a figure follows the tributary count, it is given at six and at ten.

Clocks, modes and resets
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - frequency
     - period used
     - domain
   * - ``core_clk``
     - system PLL
     - 1.048 GHz
     - 954.2 ps
     - FIFO read side onwards, all of the top but the APB side
   * - ``line<k>_clk`` (``line_clk`` in the partition)
     - DSP of port k
     - 873.5 MHz +/-20 ppm
     - 1144.79 ps
     - FIFO write side of port k
   * - ``apb_clk``
     - system
     - 200 MHz
     - 5.0 ns
     - APB slave
   * - any, in ``shift`` mode
     - tester
     - 100 MHz
     - 10 ns
     - one scan domain per clock

The core clock is 6/5 of the line beat rate. The three domains are
asynchronous. Two modes are timed: ``func`` and ``shift`` (``scan_en`` at 1).
There is no scan clock and no clock multiplexer.

Every domain has an active-low asynchronous reset input: ``core_rst_n``,
``line<k>_rst_n`` (``line_rst_n`` in the partition) and ``apb_rst_n``. Each
input passes ``gmpd_reset_sync``: two flip-flops with asynchronous clear
(asynchronous assertion, synchronous release), followed by two plain
flip-flops. Only the output of the plain flip-flops is used, as a synchronous
reset and as the force-open input of clock gates. The reset is therefore seen
by every register on the same edge, and a reset that asserts close to an edge
cannot clear some registers of a transfer and miss others.

A reset of one domain is carried into each other domain that shares a crossing
with it by a second ``gmpd_reset_sync`` clocked in the receiving domain, whose
asynchronous clear is the raw reset input. That receiving domain treats the
crossing as cleared while this output is asserted.

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

A reset input must stay low for at least the length below. Each length covers
the synchronizer (2 cycles), the pipeline (2 cycles), the clock-gate latch
(1 cycle) and a margin of 3 cycles, in every clock that the reset must clear,
and the far side's clear through its own synchronizer.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - clears
     - after release
   * - ``core_rst_n``
     - 8 core cycles and 8 cycles of each line clock (9.16 ns, set by the line clocks)
     - core side of every partition, the top's core logic, the write side of every crossing FIFO
     - the top writes zero to all 128 rows of its three SRAMs (128 core cycles starting 4 cycles after release). Loop filter, counter flushes and APB accesses to core-side state wait for that walk, which ends 4 + 128 core cycles after release (126.0 ns). ``sw<k>_ready`` rises three core cycles after the walk ends, on the 135th core edge after release (128.8 ns).
   * - ``line<k>_rst_n``
     - 8 cycles of line clock k and 8 core cycles
     - the write side of port k and, through the FIFO clear, its read side
     - port k searches for frame alignment again. Its tributaries resynchronize.
   * - ``apb_rst_n``
     - 8 APB cycles and 8 core cycles
     - the APB slave and the core side of the APB bridge
     - the configuration held in the core domain is kept

The APB minimum covers 8 core cycles so that the core side of the bridge,
which is cleared by the APB reset through a synchronizer, drops any request in
flight.

Behaviour during each reset alone:

* ``core_rst_n``: every partition's core side and the top's core logic are
  cleared, including all configuration. Line beats of every port are dropped
  and ``line<k>_slip`` is asserted while the core side is in reset.
  ``sw<k>_ready`` is low from the third core edge after ``core_rst_n`` falls
  (the synchronizer and its pipeline) until three core cycles after the SRAM
  walk ends. Credits presented while ``sw<k>_ready`` is low are ignored, and
  the switch must grant its credit pool again after ``sw<k>_ready`` rises.
  ``STATUS.core_reset`` is set, telling software to write the configuration
  again. APB accesses to core-side registers complete with ``apb_pslverr`` at 1
  and read data 0 while the core is in reset or walking. The line side's
  lock and ``line<k>_lock`` are left as they are.
* ``line<k>_rst_n``: the write side of port k is cleared, ``line<k>_lock`` is
  low and beats are dropped. The read side sees an empty FIFO, loses frame
  alignment and resynchronizes every tributary of port k (see "Tributary
  resynchronization"). Other ports are not affected.
* ``apb_rst_n``: ``apb_pready`` is low while the APB side is in reset. A
  request in flight to the core side is dropped and has no effect. The
  configuration, which is held in the core domain only, is kept.

Port partition
--------------

The partition is sized by ``TRIBUTARIES`` in ``gmpd_pkg`` (6 to 10), which
takes the value of ``GMPD_TRIBUTARIES``. Releases 1.0 and 1.1 use 6, chosen
after the first synthesis (run record "Sizing of the port partition"), so a
port carries six ODU2 (60.2 Gb/s). Release 2.0 uses 10, which fills all 80
slots, so a port carries ten ODU2 (100.4 Gb/s) and the block 40 (401.5 Gb/s).
Tributary numbers run from 0 to ``TRIBUTARIES`` - 1, and number 15 means no
tributary.

ODU4 stream at the line port
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ODU4 frame has 4 rows of 3824 bytes. The line port carries it as 239 beats
of 16 bytes a row, 956 beats a frame. ``line_sof`` is high with the first beat
of a frame. Byte lane ``l`` of a beat (``line_data[127-8l -: 8]``, so lane 0 is
the most significant byte) carries column ``16b + l + 1`` of the row, where
``b`` is the beat's column index (0 to 238). ``line_valid`` marks a beat. There
is no back pressure, and a beat that cannot be written is dropped.

.. list-table:: Overhead beat (column index 0) of each row
   :header-rows: 1

   * - row
     - lane
     - content
   * - 1
     - 0 to 5
     - FAS (``F6 F6 F6 28 28 28``)
   * - 1
     - 6
     - MFAS, incremented by one each frame
   * - 1 to 3
     - 15
     - JC1, JC2, JC3 of the tributary selected by OMFI
   * - 1 to 3
     - 14
     - JC4, JC5, JC6 of the same tributary
   * - 4
     - 15
     - OMFI, the OPU4 multiframe indicator, 0 to 79, incremented each frame

Every other overhead byte is ignored. Columns 17 to 3816 of each row (the
payload beats 1 to 237 and lanes 0 to 7 of beat 238) carry tributary slot
bytes. Columns 3817 to 3824 (lanes 8 to 15 of beat 238) are fixed stuff.

Tributary slots
~~~~~~~~~~~~~~~

The 3800 slot bytes of a row run through slots 1 to 80 in turn, 47.5 rounds a
row and 190 rounds a frame. Slot numbering restarts with slot 1 at column 17 of
row 1 of every frame, so rows 2 and 4 begin with slot 41 and their round
boundaries fall in the middle of a beat. There, lanes 0 to 7 of one beat carry
slots 73 to 80 of round R and lanes 8 to 15 carry slots 1 to 8 of round R+1.

A tributary owns exactly eight slots. Its GMP word is the 8 bytes that its
slots carry in one round, in ascending slot order (byte 0 in its lowest slot).
The slot map (``cfg`` registers ``SLOT[s]``) gives, for every slot, a valid
bit, the tributary and the byte index of that slot within the word. Software
must give each enabled tributary eight slots with byte indices 0 to 7 in
ascending slot order. Slots may be anywhere in the round, and a tributary may
hold slot 80 and slot 1.

Every word of every tributary closes at the end of its round (at slot 80). In a
beat where a round ends, lanes up to and including slot 80 close the current
words and the lanes after it open the next words.

Justification control
~~~~~~~~~~~~~~~~~~~~~

The OPU4 multiframe has 80 frames and begins with the frame whose OMFI is 0.
A tributary's justification control is carried in the frame whose OMFI is one
less than its lowest slot number. OMFI arrives in row 4, after the JC bytes of
rows 1 to 3, so the partition assigns those bytes as they arrive by the OMFI
that it predicts for the frame (Frame alignment and lock).

.. list-table::
   :header-rows: 1

   * - byte
     - bits 7 to 0
   * - JC1
     - Cm[13:6]
   * - JC2
     - Cm[5:0], II, DI (II and DI are ignored)
   * - JC3
     - CRC-8 of JC1 and JC2
   * - JC4
     - CnD[9:5], 000
   * - JC5
     - CnD[4:0], 000
   * - JC6
     - CRC-5 of CnD[9:0], 000

CRC-8 uses the polynomial x^8 + x^3 + x^2 + 1 over the 16 bits JC1 then JC2,
most significant bit first, starting from zero. CRC-5 uses x^5 + x + 1 over
the 10 bits CnD[9:0], most significant bit first, starting from zero. A Cm is
accepted when its CRC-8 checks and it is at most Pm (15200). Otherwise the old
Cm is kept and a CRC-8 error is counted, for a Cm above Pm with a good CRC-8
too. CnD is accepted when its CRC-5 checks,
and a CRC-5 error is counted otherwise. Accepted values apply from the start of
the next multiframe. A tributary uses no Cm until one has been accepted, and
then all of its words are stuff until that Cm applies.

While the port is not aligned, every tributary's accepted Cm and CnD that have
not yet applied are discarded, and its Cm in use is marked not valid. After
realignment its words are therefore all stuff until a Cm accepted while aligned
applies from a multiframe start, as after an enable. The CnD in use is kept.
The Cm and CnD last applied stay readable in ``TRIB_STATUS``.

Data and stuff words
~~~~~~~~~~~~~~~~~~~~

A tributary has Pm = 15200 words in a multiframe (190 rounds a frame, 80
frames). Word j (j = 1 to Pm, counted from the first round of the multiframe)
is data exactly when ``(j * Cm) mod Pm < Cm``. ``sigma_delta`` computes this
with one accumulator per tributary: ``acc`` is cleared at the start of the
multiframe, and for each word ``acc + Cm`` is formed. If it is at least Pm,
the word is data and ``acc`` becomes ``acc + Cm - Pm``. Otherwise the word is
stuff and ``acc`` becomes ``acc + Cm``. Data words are written to the elastic
buffer in order, and stuff words are dropped.

Frame alignment and lock
~~~~~~~~~~~~~~~~~~~~~~~~

``line_write`` counts beats from ``line_sof``. The port is in lock after two
frame starts in a row that are exactly 956 beats apart and whose MFAS differ
by one. It leaves lock when two frames in a row are bad, and at once on a
line reset. ``line_lock`` is the lock state. The column index written with each
beat is the line side's own count (0 to 238) when in lock, and 255 otherwise.

A frame counts as bad when its expected start beat has no frame start, a frame
start falls elsewhere in it, or its MFAS is not the expected one. While in lock
the expected MFAS counts on by one a frame (modulo 256) from the MFAS of the
frame start that completed lock, whatever the frames carry. One wrong MFAS byte
therefore makes one bad frame, and lock is kept.

The beat that completes lock is written with column index 255, and the next
beat with its own index. The core side takes a frame start only on a beat with
column index 0, so the beat that completes lock starts no row count, and the
core side knows rows from the next frame start.

Lock is left at the beat that makes the second bad frame in a row bad, which is
either that frame's expected start beat or a frame start elsewhere in it. The
line side judges each beat in the line cycle after the one in which it is
presented, and ``line_lock`` falls at the end of that cycle. The beat that ends
lock is therefore written with its own column index, and so is a beat presented
in the next line cycle. Every beat presented after ``line_lock`` has fallen is
written with column index 255 until lock is reached again. In a stream without
idle cycles the first beat written with 255 is the second beat after the one
that ends lock.

Lock can be regained on the beat right after the one that ends it, as when two
frame starts in a row each come one beat late with their MFAS. That beat is
judged before ``line_lock`` has fallen, so it completes lock with its old
column index, and no beat is written with 255. The core side still loses
alignment, because the column index no longer follows the previous one.

On the core side ``frame_track`` follows row, column and OMFI from the beats it
reads. Any discontinuity mark, a column index that does not follow the
previous one, or a column index of 255 clears the alignment, and every enabled
tributary of the port resynchronizes.

The core side tracks rows from the first frame start it takes until one of
these beats, and a frame start starts the row count only while it is not
tracking. While tracking, rows follow the column index. Each beat with
column index 0 starts the next row, and row 4 is followed by row 1, whether or
not the beat carries a frame start. A frame start on a beat other than the
first beat of row 1, including the first beat of row 2, 3 or 4, is ignored by
the core side, and the line side counts that frame as bad. After one of these
beats, rows are known again only from the next frame start at column index 0,
not from the column count.

The first OMFI read (row 4) while tracking sets the reference. The port is
aligned when the next two OMFI values each equal the previous one plus one,
modulo 80. An OMFI byte above 79 never matches, and the search starts again
from the next frame. While aligned, the predicted OMFI counts on by one a frame
and is not moved by the received byte. A received OMFI that equals the
prediction confirms it and clears any candidate. One that differs is ignored
for the prediction and the JC assignment, and it is kept as the candidate in
place of any earlier one. If the OMFI of the next frame equals the candidate
plus one (modulo 80), the port takes that sequence and predicts from it from
the following frame. An OMFI byte above 79 is ignored and clears any candidate.
Alignment is kept in all these cases.

After alignment is reached, JC and slot bytes are used from the next frame
start. A tributary's words are all stuff until the first multiframe start seen
while aligned, because its accumulator position is not known before it. Words
of different tributaries have no defined order between them.

Crossing FIFO
~~~~~~~~~~~~~

Three ``fakeregfile_32x46`` macros behind ``gmpd_fifo_ram`` form one 32 x 138
FIFO. A word holds the 128 data bits, the start-of-frame bit, a discontinuity
bit and the 8-bit column index. Pointers have 6 bits and cross in Gray code
through two-stage synchronizers. The line side writes each valid beat straight
from the pins into the macros, unless the FIFO is full or cleared. A dropped
beat sets ``line_slip`` for one line cycle and marks the next written beat as a
discontinuity. While the core side is in reset every beat is dropped and
``line_slip`` is high. While the line side is in reset beats are dropped and
``line_slip`` is low. ``line_lock`` and ``line_slip`` are driven from
flip-flops.

The core side reads one word a cycle when the FIFO is not empty. The line
delivers at most 5/6 of a beat per core cycle, so the FIFO does not fill in
normal operation. A word read at cycle 0 is in the beat register at cycle 1.

Byte steering and elastic-buffer write
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``slot_calendar`` prepares, one beat ahead, for each of the 16 lanes the
tributary, the byte index and whether the lane closes or opens. ``byte_steer``
moves each lane's byte to its tributary's word byte, 80 word bytes in all,
registered in two stages. ``eb_write`` keeps for each tributary an assembly
word and a holding word. When a round ends, the holding word is loaded with the
assembly word merged with that beat's closing bytes, and the beat's opening
bytes start the cleared assembly word. A data word then waits in its holding
word for its bank's write port. A stuff word is dropped.

Bank 0 holds the even tributaries and bank 1 the odd ones, 24 words each at row
``24 * (t / 2)`` upward. A bank has 128 rows, of which 72 are used at six
(three tributaries) and 120 at ten (five tributaries). Each bank writes one
word a cycle (67 Gb/s) and serves the waiting holding words in tributary
order. Its tributaries bring 30.1 Gb/s at six and 50.2 Gb/s at ten.

The latency from a FIFO read to the elastic-buffer write is at most seven core
cycles: read at cycle 0, beat register at 1, holding word loaded at 2, bank
write at cycle 3 to 7. Every word closes at slot 80, so when every word is data
all holding words of a bank load together at cycle 2 and are written one a
cycle. At six the three words of a bank are written at cycles 3 to 5. At ten
the five words are written at cycles 3 to 7, which spends the bound exactly.
Byte steering must therefore close in its two stages, and a third steering
stage is allowed only if ``eb_write`` takes the cycle back. A round lasts at
least five beats, so a holding word is written no later than the edge that
loads it again, and at ten the last word of a bank is written on that edge.
The bound is asserted on every word. At ten the check counts each word's age
from its FIFO read, by a cycle stamp that travels with the beat through the
steering registers, and the largest age seen is printed. At six it starts
each age at 3 when the holding word loads, as in release 1.x, since the
stamp registers would change release 1.x's netlists and the bound has two
cycles in hand there.

Readout
~~~~~~~

``phase_acc`` holds a 32-bit accumulator for each tributary and adds the
tributary's increment every core cycle. A carry out makes one 16-byte beat due
(two words). ``readout`` picks the next due tributary in round-robin order
that has a credit and at least two words, reads the two words from its bank on
two consecutive cycles, and sends the beat (first word in ``sw_data[127:64]``,
byte 0 of each word in its most significant byte) with ``sw_valid`` and
``sw_trib``. Bank 0 and bank 1 alternate, so a beat can leave every cycle
(134 Gb/s, against 100.4 Gb/s at ten). A due beat whose tributary has no
credit is kept in a count of up to 255 due beats and sent when credit
returns. It never holds up another tributary.

An ODU2 writes about 0.150 words a core cycle, so a tributary running at its
target fill of 12 words absorbs a credit stall of about 80 core cycles. A
longer stall fills its 24 words, and the next data word overflows and
resynchronizes the tributary.

Each ``sw_credit_valid`` pulse returns one credit to ``sw_credit_trib``. The
port holds up to 255 credits a tributary. A credit counts only while
``sw_ready`` is high, and the count is held at zero while it is low. Credit
and due counts saturate at 255. Each bank runs its own round robin over its
tributaries, and the banks take turns on alternate cycles. The switch grants its credit pool
after ``sw_ready`` rises, and never more than 255 a tributary.

Phase error
~~~~~~~~~~~

The phase error of a tributary is the number of words written minus twice the
number of beats made due, counted from its last resynchronization, at which it
is zero with 12 words buffered. It equals the buffer fill minus 12 words
whenever every due beat has been sent. Credit stalls move the fill but not the
phase error. It is a signed 16-bit value.

Tributary resynchronization
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A tributary is resynchronized when it is enabled, when the port loses
alignment, when its buffer overflows (a data word finds 24 words buffered) and
when it underflows (a due beat with credit finds fewer than two words). Then
its buffer, due count and phase accumulator are cleared, its phase accumulator
stops, and its status reports ``hold`` so that the loop filter keeps the
tributary's state. Words written before the clear acts are counted in
``WORDS`` and discarded with the buffer, and a word that arrives while the
clear acts is neither written nor counted. Incoming data words fill the
buffer. When 12 words are buffered the phase error is set to zero and the
accumulator runs again with the last increment. An overflow drops the word that found the buffer full, and
both overflow and underflow are counted. A tributary stays in
resynchronization while it is disabled or the port is not aligned. Disabling a
tributary clears its Cm and CnD, and justification bytes and CRC errors are
processed only for enabled tributaries.

Status, increments and event flushes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every 8 core cycles ``port_status`` takes the next tributary number in turn
(0 to ``TRIBUTARIES`` - 1) and, when that tributary is enabled, sends its record
on the ``st_`` bus: phase error, hold bit, and the Cm and CnD last applied. A
tributary's record therefore comes at most once every 8 x ``TRIBUTARIES`` cycles (48 at
six, 80 at ten), and the loop filter's read-modify-write of a state row must
take fewer cycles than that. The interval is 8 because the filter state is in
one single-port SRAM. Each record takes a read and a write, so the filter
serves one record every two cycles, and four ports at one record every 8
cycles fill exactly that. The interval does not follow the tributary count,
so the filter's load is the same at six and at ten. The top answers
with the tributary's next increment on the ``inc_`` bus some cycles later, and
the partition applies it two cycles after ``inc_valid`` at its port (an input
register, then the increment register). Until its first increment a tributary's
increment is zero.

Each partition counts events in local 8-bit counters for each tributary:
words written, beats sent, CRC-8 errors, CRC-5 errors, overflows and
underflows. Every 16 core cycles it flushes the next (tributary, kind) entry on
the ``ev_`` bus when it is not zero, and an event in the same cycle is kept.
Flushes run through the tributaries in order and, within one, through the
kinds 0 to 5. The full scan takes 576 cycles at 6 tributaries and 960 at 10,
in which a tributary writes at most 192 words, so the local counters do not
wrap. Each kind of a tributary is thus flushed once every 960 cycles at ten.

Top
---

Loop filter
~~~~~~~~~~~

One pipelined proportional-plus-integral filter serves the tributaries of all four ports in
turn. It takes each status record, reads the tributary's state row from the
filter-state SRAM, and writes back the new state:

.. code-block:: text

   feed_forward = ((Cm * CM_GAIN) >> 8) + ((CnD * CND_GAIN) >> 8)
   integral     = integral + error * KI          (not updated on hold)
   increment    = feed_forward + error * KP + (integral >> 4)

The filter starts an SRAM read at most every other cycle and writes the row
back 5 cycles after its read, so it serves one record every two cycles. The
state row of a tributary is 16 x port + tributary, 24 rows at six and 40 at
ten. Four ports, each with one record every 8 cycles, use every read turn. A
record waits in its port's hold for the records of other ports taken before it
and is taken before its port presents the next one. At most three records lie
between their state read and write-back, and the next record of the same
tributary comes 48 cycles later at six and 80 at ten, so it reads the row that
the previous record wrote. From partition port to partition port an increment
follows its record by 10 or 11 cycles when no other port's record waits, and by
up to 17 when it is taken after those of the other three ports.

On hold the integral is not written back. A gain written during traffic
applies to the first record that enters the filter after the write.
The products are formed in full width. The integral is a signed 32-bit value
that saturates, and the increment saturates to the range 0 to 2^32 - 1. On
hold the old integral is used and the proportional term is zero. The gains
are APB registers. The default ``CM_GAIN`` of 0x55AF9A gives the nominal
increment of an ODU2 from its Cm alone: an ODU4 frame rate of 856.388 kHz and
a core clock of 1.048 GHz give 21935.6 increment units for each unit of Cm.

Counters
~~~~~~~~

Two of the top's SRAMs hold the counters of every tributary, one row per
tributary (row = 16 * port + tributary): traffic counters (words written,
beats sent, 32 bits each) and error counters (CRC-8, CRC-5, overflow,
underflow, 16 bits each). Each flush is a read-modify-write of one row that
adds its count to one counter and leaves the others as they are. The traffic
counters wrap. An error counter saturates instead. A flush that would take it
past 0xFFFF writes 0xFFFF, and a counter at 0xFFFF stays there until the SRAM
clear walk after the next core reset. Each of the four error counters
saturates on its own. In release 1.0 the error counters wrap like the traffic
counters. Release 2.0 saturates them as release 1.1 does.

Port k uses rows 16k to 16k + 5 at six and 16k to 16k + 9 at ten, 24 and 40
rows in all. The other rows are written only by the SRAM clear walk. Each port
flushes at most once every 16 cycles, so the four ports bring at most four
read-modify-writes in 16 cycles. Even when all four fall on one SRAM they take
8 of its 16 cycles, and every flush is taken before its port sends the next.
The load is the same at six and at ten.

At the counter SRAMs a write-back goes first, then an APB read, then the read
of a new flush. A flush to a row whose read-modify-write is in flight waits for
its write.

SRAM clear walk
~~~~~~~~~~~~~~~

After a core reset the top writes zero to rows 0 to 127 of each of its three
SRAMs, one row a cycle, all three in step, starting in the first cycle after
the synchronized core reset releases. ``cfg_live`` rises, from a flip-flop,
when the walk ends. Until the walk ends, status records and flushes are not
accepted and APB accesses to core-side state end in an error. Partitions send
neither before software has enabled a tributary, which needs the walk to have
ended.

APB
~~~

``apb_slave`` is an APB3 slave. Every register is core-side state, reached
through a request and acknowledge handshake that crosses into the core domain
and back. Each direction is bounded by one destination period. A transfer is started in its access phase. A read takes at most 7 APB cycles,
and ``apb_pready`` is low until it ends. A core reset during
an access ends it with an error. An APB reset drops a request that the core
side has not yet acted on, and an action already taken keeps its effect. Where
a hardware set and a software clear of a ``STATUS`` or ``IRQ_STATUS`` bit meet
in one cycle, the set wins. The top reads every port's ``PORT_STATUS`` every 64
core cycles once the walk has ended, to raise ``IRQ_STATUS``, and an APB access
has priority over that read on the configuration bus.

Floorplan and clocking
----------------------

The floorplan, clock-tree and power-grid plan, with their sizes and margins,
are in the implementation plan (Ennadai-GMPD implementation plan, all
sections).
