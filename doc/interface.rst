Ennadai-GMPD interface
======================

This reference gives every port and register of the top (``gmpd_top``) and of
the port partition (``gmpd_port``), and the outcome wherever two requests can
meet on one address or resource, for releases 1.0, 1.1 and 2.0. Releases 1.0
and 1.1 differ only in the error fields of the counter registers. Release 2.0
has release 1.1's counters and ten tributaries a port where release 1.x has
six, which changes the tributary numbers on the switch interface and the
tributary rows of the register map. Every port, width and budget is the same
in all three. Behaviour of the data path is in the Ennadai-GMPD specification.

Top ports
---------

``<k>`` is the port number, 0 to 3. Input and output delays are given as a
share of their clock's period, counted from the mean clock arrival at the
registers. The top has no line-domain register, so the line budgets count from
the edge at the ``line<k>_clk`` pin.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - budget
     - function
   * - ``core_clk``
     - in
     - 1
     -
     -
     - core clock, 1.048 GHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     -
     - core reset, active low
   * - ``line<k>_clk``
     - in
     - 1
     -
     -
     - recovered line clock of port k, 873.5 MHz
   * - ``line<k>_rst_n``
     - in
     - 1
     - async
     -
     - line reset of port k, active low
   * - ``line<k>_data``
     - in
     - 128
     - line k
     - 65%
     - ODU4 beat, lane 0 in bits 127 to 120
   * - ``line<k>_valid``
     - in
     - 1
     - line k
     - 65%
     - beat valid
   * - ``line<k>_sof``
     - in
     - 1
     - line k
     - 65%
     - first beat of a frame
   * - ``line<k>_lock``
     - out
     - 1
     - line k
     - 65%
     - frame lock of the line side
   * - ``line<k>_slip``
     - out
     - 1
     - line k
     - 65%
     - a beat was dropped in this cycle, or the core side is in reset. Low
       while the line side is in reset
   * - ``sw<k>_data``
     - out
     - 128
     - core
     - 45%
     - tributary beat, first word in bits 127 to 64, byte 0 of each word in
       its most significant byte
   * - ``sw<k>_valid``
     - out
     - 1
     - core
     - 45%
     - beat valid
   * - ``sw<k>_trib``
     - out
     - 4
     - core
     - 45%
     - tributary of the beat, bit 3 held low at six
   * - ``sw<k>_ready``
     - out
     - 1
     - core
     - 45%
     - port k accepts credits
   * - ``sw<k>_credit_valid``
     - in
     - 1
     - core
     - 45%
     - one credit returned
   * - ``sw<k>_credit_trib``
     - in
     - 4
     - core
     - 45%
     - tributary of the returned credit, ignored above the last tributary
   * - ``apb_clk``
     - in
     - 1
     -
     -
     - APB clock, 200 MHz
   * - ``apb_rst_n``
     - in
     - 1
     - async
     -
     - APB reset, active low
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - APB
     - 50%
     - APB3 control
   * - ``apb_paddr``
     - in
     - 12
     - APB
     - 50%
     - byte address, bits 1 and 0 ignored
   * - ``apb_pwdata``
     - in
     - 32
     - APB
     - 50%
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - APB
     - 50%
     - read data
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1
     - APB
     - 50%
     - APB3 completion
   * - ``apb_irq``
     - out
     - 1
     - APB
     - 50%
     - interrupt, active high, level
   * - ``scan_en``
     - in
     - 1
     - any
     -
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 13
     - shift
     -
     - chains 0 to 7 core, 8 to 11 line of ports 0 to 3, 12 APB

Partition ports
---------------

All partition ports but the line and scan ports are on ``core_clk``, leave or
enter a flip-flop inside the partition, and are registered again at the top's
edge.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``line_clk``, ``line_rst_n``, ``line_data``, ``line_valid``, ``line_sof``, ``line_lock``, ``line_slip``
     - as top
     - as top
     - line interface of this port
   * - ``core_clk``, ``core_rst_n``
     - in
     - 1
     - core clock and raw core reset
   * - ``sw_data``, ``sw_valid``, ``sw_trib``, ``sw_ready``, ``sw_credit_valid``, ``sw_credit_trib``
     - as top
     - as top
     - switch interface of this port
   * - ``st_valid``
     - out
     - 1
     - status record valid, at most one every 8 cycles
   * - ``st_trib``
     - out
     - 4
     - tributary of the record
   * - ``st_error``
     - out
     - 16
     - phase error, signed words
   * - ``st_hold``
     - out
     - 1
     - tributary is resynchronizing; the filter holds its state
   * - ``st_cm``, ``st_cnd``
     - out
     - 14, 10
     - Cm and CnD last applied, as in ``TRIB_STATUS``
   * - ``inc_valid``
     - in
     - 1
     - increment valid
   * - ``inc_trib``
     - in
     - 4
     - tributary of the increment
   * - ``inc_value``
     - in
     - 32
     - new phase increment
   * - ``ev_valid``
     - out
     - 1
     - event flush valid, at most one every 16 cycles
   * - ``ev_trib``, ``ev_kind``, ``ev_count``
     - out
     - 4, 3, 8
     - tributary, kind (0 words, 1 beats, 2 CRC-8, 3 CRC-5, 4 overflow, 5 underflow) and count
   * - ``cfg_valid``
     - in
     - 1
     - configuration request, one at a time
   * - ``cfg_write``
     - in
     - 1
     - 1 for a write
   * - ``cfg_addr``
     - in
     - 7
     - word address in the port's window
   * - ``cfg_wdata``
     - in
     - 32
     - write data
   * - ``cfg_rvalid``
     - out
     - 1
     - response, exactly 2 cycles after ``cfg_valid``, for reads and writes
   * - ``cfg_rdata``
     - out
     - 32
     - read data, 0 for a write
   * - ``cfg_live``
     - in
     - 1
     - the top's SRAM walk has ended; ``sw_ready`` is low until it is 1
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 9
     - chains 0 to 7 pass through (core), chain 8 is the line chain

Switch protocol
---------------

A beat is sent in one cycle with ``sw<k>_valid`` high. The switch holds a
pool of credits for each tributary and returns one per ``sw<k>_credit_valid``
pulse. It grants the pool after ``sw<k>_ready`` rises, at most 255 credits a
tributary, and must grant it again after every fall of ``sw<k>_ready``.
Credits presented while ``sw<k>_ready`` is low are ignored. A credit returned
in the same cycle as a beat of the same tributary is sent is counted, so the
count is unchanged.

``sw<k>_trib`` carries tributaries 0 to 5 at six, where bit 3 is held low, and
0 to 9 at ten, where bit 3 is live. The port compares all four bits of
``sw<k>_credit_trib``, so credits for tributaries 6 to 9 are accepted at ten,
and a credit numbered above the last tributary (6 to 15 at six, 10 to 15 at
ten) is ignored at either count. Bit 3 of ``sw<k>_trib`` is a constant at six
and has no budget there. Every other switch bit, ``sw<k>_credit_trib[3]``
included, keeps its budget at both counts.

Register map
------------

Registers are 32 bits wide at byte addresses on ``apb_paddr``. Bits 1 and 0
of ``apb_paddr`` are not read, so an access reaches the whole register that
holds the addressed byte. Every access crosses to the core domain. An access to an unmapped address, a write to a
read-only register and any access while the core is in reset or walking its
SRAMs completes with ``apb_pslverr`` at 1, writes nothing and reads 0.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x474D5044
     - identification
   * - 0x004
     - ``STATUS``
     - RW1C
     - 0x1
     - bit 0 ``core_reset``: set by every core reset; configuration must be written again
   * - 0x008
     - ``IRQ_ENABLE``
     - RW
     - 0
     - bits 3 to 0 lock loss of port k, bit 4 core reset
   * - 0x00C
     - ``IRQ_STATUS``
     - RW1C
     - 0x10
     - bits 3 to 0 set when port k loses frame alignment, bit 4 set by a core reset
   * - 0x010
     - ``LOOP_KP``
     - RW
     - 0x2000
     - proportional gain, bits 15 to 0, unsigned
   * - 0x014
     - ``LOOP_KI``
     - RW
     - 0x0010
     - integral gain, bits 15 to 0, unsigned
   * - 0x018
     - ``CM_GAIN``
     - RW
     - 0x55AF9A
     - feed-forward gain of Cm, bits 23 to 0, unsigned
   * - 0x01C
     - ``CND_GAIN``
     - RW
     - 0x0000
     - feed-forward gain of CnD, bits 23 to 0, unsigned
   * - 0x400 + 16r
     - ``WORDS[r]``
     - RO
     - 0
     - words written by tributary row r (r = 16 port + tributary)
   * - 0x404 + 16r
     - ``BEATS[r]``
     - RO
     - 0
     - beats sent
   * - 0x408 + 16r
     - ``CRC_ERRORS[r]``
     - RO
     - 0
     - bits 15 to 0 CRC-8 errors, bits 31 to 16 CRC-5 errors, each
       saturating at 0xFFFF (release 1.0: wrapping)
   * - 0x40C + 16r
     - ``FLOW_ERRORS[r]``
     - RO
     - 0
     - bits 15 to 0 overflows, bits 31 to 16 underflows, each saturating at
       0xFFFF (release 1.0: wrapping)
   * - 0x800 + 0x200k + 4s
     - ``SLOT[k][s]``
     - RW
     - 0
     - slot s + 1 (s = 0 to 79): bit 7 valid, bits 6 to 3 tributary, bits 2 to 0 byte index.
       A valid slot that names a tributary above the last carries no byte
   * - 0x940 + 0x200k
     - ``TRIB_ENABLE[k]``
     - RW
     - 0
     - bit t enables tributary t (bits 5 to 0 at six, 9 to 0 at ten). Higher
       bits are ignored and read 0
   * - 0x944 + 0x200k
     - ``PORT_STATUS[k]``
     - RO
     - 0
     - bit 0 line lock (synchronized), bit 1 frame aligned
   * - 0x980 + 0x200k + 4t
     - ``TRIB_STATUS[k][t]``
     - RO
     - 0x01000000
     - bits 13 to 0 Cm last applied, bits 23 to 14 CnD last applied (each 0
       until one applies after an enable), bit 24 hold (1 while disabled or
       resynchronizing), bit 25 a Cm has been accepted since the tributary
       was enabled

``WORDS`` and ``BEATS`` wrap in every release. The error fields saturate as
given in the Ennadai-GMPD specification, Counters.

The counter registers and ``TRIB_STATUS`` have one row for each tributary of
a port, so their range follows the tributary count. Rows 6 to 9 of each port
exist only at ten. In the counter SRAMs they add 16 rows, for 40 tributary
rows in all.

.. list-table::
   :header-rows: 1

   * - rows of port k
     - six tributaries (releases 1.0, 1.1)
     - ten tributaries (release 2.0)
   * - tributaries t
     - 0 to 5
     - 0 to 9
   * - counter rows r = 16k + t
     - 16k to 16k + 5, 24 in all
     - 16k to 16k + 9, 40 in all
   * - counter addresses
     - 0x400 + 0x100k to 0x45C + 0x100k
     - 0x400 + 0x100k to 0x49C + 0x100k
   * - counter addresses above the last tributary
     - 0x460 + 0x100k to 0x4FC + 0x100k
     - 0x4A0 + 0x100k to 0x4FC + 0x100k
   * - ``TRIB_STATUS[k][t]``
     - 0x980 + 0x200k to 0x994 + 0x200k
     - 0x980 + 0x200k to 0x9A4 + 0x200k (rows 6 to 9 at 0x998 to 0x9A4)
   * - ``TRIB_STATUS`` addresses above the last tributary
     - 0x998 + 0x200k to 0x9FC + 0x200k
     - 0x9A8 + 0x200k to 0x9FC + 0x200k

An address above the last tributary is unmapped at that count. An access to
it completes with ``apb_pslverr`` at 1, writes nothing, reads 0 and reaches
neither the counter SRAMs nor the partition. Counter SRAM rows above the last
tributary of each port, and rows 64 to 127, are written only by the SRAM clear
walk.

The partition's window is ``cfg_addr`` = (``apb_paddr`` - 0x800 - 0x200k) / 4.
``IRQ_STATUS`` bit k is set on the fall of ``PORT_STATUS[k]`` bit 1, which the
top samples from a partition read that it makes every 64 core cycles.
``apb_irq`` is ``IRQ_STATUS`` and ``IRQ_ENABLE`` ANDed and ORed together,
passed to the APB domain through a synchronizer.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - resource
     - requests
     - outcome
   * - counter row
     - a flush and an APB read of the same row
     - the flush pipeline has priority at the SRAM. A read returns every flush
       whose write has completed before the read's SRAM access. A flush
       accepted up to 3 cycles before the read may or may not be included, so
       that order is free. No count is lost, and it appears in the next read
       (an error field that has saturated stays at 0xFFFF).
   * - counter row
     - two flushes to one row within 3 cycles
     - the second waits until the first is written, and both are counted
   * - counter and filter SRAMs
     - clear walk and any access
     - the walk runs alone. Records and flushes are not accepted and APB
       accesses end in an error until it ends
   * - filter-state row
     - two records of one tributary
     - a record of a tributary comes at most once every 8 x ``TRIBUTARIES``
       cycles (48 at six, 80 at ten), longer than the filter pipeline, so
       the second record reads the first one's state
   * - tributary credits
     - a credit return and a beat of the same tributary in one cycle
     - both are counted, the count is unchanged
   * - tributary due count
     - a due beat and a sent beat in one cycle
     - both are counted, the count is unchanged
   * - ``SLOT`` registers
     - a write while the slot's tributary is enabled
     - applies from the next beat read. The tributary's data is undefined
       until it is disabled and enabled again
   * - ``TRIB_ENABLE``
     - a write during traffic
     - a newly enabled tributary resynchronizes, a disabled one stops writing
       and its buffer is cleared. Other tributaries are not affected
   * - gain registers
     - a write during traffic
     - applies from the next status record that enters the filter
   * - increment
     - an increment and a status record of one tributary
     - the increment applies two cycles after ``inc_valid`` at the partition
       port, and the next status record of that tributary shows its effect
