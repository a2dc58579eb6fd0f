Ennadai-GMPD design review
==========================

Each row is a fault found by working a concrete case through the design before
its implementation, with the fix now in force and the test or run that covers
it. Sections named in the table are those of the Ennadai-GMPD specification,
the Ennadai-GMPD interface and the Ennadai-GMPD implementation plan. Bench runs
are named by their ``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 32 27

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - R1
     - Where a round ends inside a beat, lanes 0 to 7 carry slots 73 to 80 of
       one round and lanes 8 to 15 slots 1 to 8 of the next. A tributary on
       slots 1 to 7 and 80 then gets byte 7 of one word and bytes 0 to 6 of
       the next in the same beat, and a single assembly word mixes them.
     - serious
     - ``byte_steer`` marks each lane as closing or opening a word.
       ``eb_write`` loads the holding word from the assembly word merged with
       the closing bytes, and the opening bytes start the cleared assembly
       word. The holding word is loaded at cycle 2, inside the seven-cycle
       bound (specification, Byte steering and elastic-buffer write).
     - ``+test=traffic_events``, with non-contiguous slot maps and a tributary whose
       slots wrap from 80 to 1, checked byte for byte against the reference
       model.
   * - R2
     - Credits are withheld from one tributary at 12 of its 24 words. At 0.150
       words a cycle its buffer is full in about 80 core cycles, and the
       filter sees 12 words of error although the tributary clock has not
       moved. The integral then keeps the rate high after credits return.
     - serious
     - The phase error counts words written against beats made due, which
       credits cannot move. A due beat without credit waits in a
       per-tributary count and never holds up another tributary
       (specification, Readout and Phase error).
     - ``+test=traffic_events``, with credits withheld from one tributary. The other
       tributaries' output must be unchanged and the increments must not
       move.
   * - R3
     - During a core reset the FIFOs are empty, so a clock gate enabled by
       beat valid stays closed and its registers leave reset with old
       contents. A stale holding word can reach a bank in the first cycle
       after reset.
     - serious
     - ``gmpd_clock_gate`` is held open while its domain is in reset, and the
       minimum reset lengths count its latch cycle (specification, Clocks,
       modes and resets).
     - The four-state Icarus reset simulation (no unknown control output
       after each reset), and ``+test=resets`` in mid-traffic, checking
       the first words after it.
   * - R4
     - Reset reaches registers only. A random integrator left in the
       filter-state SRAM gives an increment near 0 or 2^32, so a buffer empties
       or overflows at once, and APB reads return random counts.
     - serious
     - After a core reset a walk writes zero to all 128 rows of the three
       SRAMs. The filter and the APB counter accesses wait for it, and
       ``sw<k>_ready`` stays low until it ends (specification, SRAM clear walk
       and Minimum reset lengths).
     - Sign-off gate-level simulation from random and all-ones starts, and
       ``+test=resets`` reading every counter in the first cycle after the
       walk.
   * - R5
     - A tributary has 3 beats inside the switch when the core alone is reset.
       Credits returned during the reset are refused, so afterwards the port
       holds none while the switch believes it holds its pool, and the
       tributary never sends again.
     - serious
     - ``sw<k>_ready`` is low while the core side of port k is in reset or
       walking its SRAMs, credits presented then are ignored, and the switch
       grants its pool afresh after ``sw<k>_ready`` rises (interface, Switch
       protocol). The integration notes state this duty of the switch.
     - ``+test=resets`` with beats and credits in flight. Every tributary
       must resume.
   * - R6
     - The FIFO read pointer can change every 954.2 ps but its Gray bus was
       bound at 1144.79 ps. With 1,100 ps on one bit and 50 ps on another, a
       line edge can see bits of two different pointer values, and near full
       an unread beat is overwritten without a slip.
     - serious
     - Every Gray bus is bound by the shorter of its source and destination
       periods, 954.2 ps for both FIFO pointer buses (implementation plan,
       Crossings).
     - Sign-off constrained and exceptions checks, and the bound read back
       from the timing reports of both levels.
   * - R7
     - The top has no line-domain register, so its line budgets count from the
       clock pin. ``line<k>_lock`` and ``line<k>_slip`` must reach their pins
       within 366.3 ps of that edge, tree included, and the hold need at the
       FIFO macros grows from 63 ps with no tree to about 142 ps at FF.
     - serious
     - ``line_clk`` enters at the middle of the partition's west edge among
       the line pins. The line tree to the FIFO macros and the lock and slip
       flops is kept to about 150 ps at SS, and three delay cells on each line
       input cover the hold (implementation plan, Clock trees and Line bus).
     - Top-level timing in both modes and the project's flat timing across
       the hierarchy, with the line insertion delay and the cross-domain
       hold-buffer area reported.
   * - R8
     - A 160 x 320 µm die with 10 µm strips left the top about 15,700 µm² for
       its own 3,044 µm² of cells and SRAMs, under 20% utilization.
     - serious
     - Utilization is 52% at each level, each over its own free area. The die
       is 144.99 x 288.63 µm, the partitions abut in pairs and the top region
       is 33.21 µm tall between ports 1 and 2 (implementation plan, Sizes).
     - The project's floorplan script reports each level's utilization and
       widest channel after placement, and CI holds them to the
       implementation plan.
   * - R9
     - All pins of ``fakeregfile_32x46`` lie on one edge on M4, and the
       partition has no horizontal layer above M4. Facing east, the FIFO
       column left about 12 µm of the west edge for 134 line pins, and every
       line bit went round the column, about 55 µm more wire on the line bus.
     - minor
     - The FIFO macros are placed R0 with their pins toward the west edge,
       10.08 µm in, and the port buffers and delay cells stand in the gap. The
       read bus takes the detour instead, with 660.6 ps for it
       (implementation plan, Partition).
     - The partition placement run, with the line input slack at SS and the
       layout picture.
   * - R10
     - The interface pins of ports 0 and 3 face the neighbouring partition,
       so their buses and clock cross it on M6 and M7 with no repeater, 63 µm
       further than those of ports 1 and 2.
     - minor
     - None to the placement, which keeps one partition layout. The long route
       is stated, the partition's budgets come from the worst copy (setup from
       ports 0 and 3, hold from ports 1 and 2), and the top registers each bus
       at its own edge (implementation plan, Top and Partition ports).
     - Top-level timing of the interface buses of all four ports, and the
       project's flat timing across the hierarchy.
   * - R11
     - Below a shared root of about 40 ps each sink has about 450 ps of its own
       path. A port 0 register at 490 ps and a top register at 415 ps are 75 ps
       apart on nominal arrivals but 116 ps apart with the launch derated late
       and the capture early.
     - minor
     - Skew is the spread of late arrivals at SS with the 5% derate, over
       registers. The spread of late against early arrival is reported beside
       it and judged by sign-off's setup and hold (implementation plan, Core
       clock).
     - Own check ``clock_tree`` at SS and FF in both modes, which reports both
       figures and each instance's window, and flat timing at both corners
       (run clean-5).
   * - R12
     - Macros hung about 60 ps ahead of the registers for macro hold would add
       60 ps to any skew that counted them.
     - minor
     - Macro clock pins are a group of their own, reported as their offset
       from the registers' mean and not counted in the register skew.
     - The ``clock_tree`` check's macro offset at SS and FF, and macro hold at
       FF in sign-off (run clean-5).
   * - R13
     - A partition 150 µm wide leaves a top region of about 30 µm (5,100 µm²),
       which the top's own 4,941 µm² would fill to 77 to 87%.
     - serious
     - The partition keeps its width. The top's outline is derived from the
       areas at 52% of its free core, which makes the region about 49 µm tall
       and the strips about 2 µm. The strips keep rows for the port buffers
       (a partition halo of one site and one row) and are held nearly empty
       during global placement (implementation plan, Outline).
     - The top's placement at the new outline, legal, with no global-route
       overflow, and the own check ``level_area`` for utilization, channels
       and the 2:1 outline (run clean-5).
   * - R14
     - The top's line budgets count from its clock pin, since it has no line
       register. A hold repair against register means alone would take the
       partitions' line registers, about 63 ps later at FF, and leave the
       line bits short of hold in the top's sign-off.
     - serious
     - Each input is repaired against the earliest reference that a check uses
       for it: the level's register mean at FF, the mean of every level's
       registers, and the clock pin for the top's line ports. The flow puts
       the gap to the register it constrains from into the inputs' minimum
       delay, and the delay cells on the APB and scan inputs are gone.
     - Top sign-off hold at FF and flat hold at FF and SS without those delay
       cells (run clean-5).
   * - R15
     - ECO 1 forces an error field's write data to ones where its sum carries
       out. A core reset or the clear walk that starts while stage 3 holds a
       saturating flush would then write 0xFFFF where the RTL writes 0, since
       both take the register through the same D input.
     - serious
     - The saturate term of every field includes the error write-back itself:
       a valid stage 3 on the error SRAM, outside reset and the clear walk
       (``eco/eco1.tcl``).
     - ``equiv`` and ``rtl`` of the ECO's sign-off, which compare the next
       state of the 64 write-data registers with the resynthesized patched
       RTL and with that RTL (run clean-6).
   * - R16
     - The ECO's logic read the stage-3 registers' QN outputs. An SDFHx1
       drives QN weakly, and ``count3[1]`` with four more loads and wires to
       four fields reached a slew of 237 ps, so the sums' own carry path into
       the write-data registers missed setup by 117.7 ps at SS.
     - serious
     - An inverter beside each register read, the logic built on the true
       values, SLVT OR gates at the D inputs, and SLVT cells in place on any
       write-data path left under 10 ps after routing.
     - Run eco1-trial-1 (the miss), eco1-trial-2 and the ECO's sign-off of
       run clean-6 (setup +18.3 ps at SS).
   * - R17
     - The bench reaches the top of a 16-bit error field by a backdoor preset
       of the counter SRAM. A preset that lands while a flush of the same row
       is in its read-modify-write is overwritten by the write-back, and the
       test then checks a value the row never held.
     - moderate
     - The presets are written after the clear walk and before any tributary
       is enabled, so no flush can meet them (``runs/eco1-function.rst``).
     - ``+test=counter_saturation`` on the RTL and, in sign-off's gatesim, on
       the ECO's synthesized and final netlists (run clean-6).
   * - R18
     - At ten tributaries a bank serves five. When every word is data, the
       five holding words of a bank load together at cycle 2 and are written
       at cycles 3 to 7, so the seven-cycle bound has no spare cycle, and a
       third steering stage moves the writes to 4 to 8. The assertion started
       each word's age at 3 when its holding word loaded, whatever the depth
       of the pipeline ahead of it, so it would still pass at a real 8 cycles.
     - serious
     - Byte steering closes in its two stages. A third stage is allowed only
       with the cycle taken back in ``eb_write``. At ten the assertion counts
       each word's age from its FIFO read (specification, Byte steering and
       elastic-buffer write). At six it keeps the count from the load, where
       the bound has two cycles in hand.
     - ``+test=full_load`` at ten, with all 80 slots mapped, every word data
       and no idle line cycle, which prints the worst write age (at most 7).
       The sign-off fault ``extra_steer_stage``
       (``tests/faults/extra_steer_stage.patch``) adds one steering stage, and
       the bench must fail on it.
   * - R19
     - Saturation as a build-time choice inside one RTL would change
       ``rtl/counters.sv``. Release 1.1 is built by applying ECO 1's RTL patch
       to a copy of that file, so the patch would no longer apply and release
       1.1 could not be built again.
     - serious
     - ``rtl/counters.sv`` and ECO 1's patches stay as release 1.1 built them.
       The derivative's build applies both patches to its own copy, and the
       tributary count is the define ``GMPD_TRIBUTARIES``, which ``gmpd_pkg``
       reads and which is 6 when it is not given.
     - ``make signoff`` from an empty build folder through releases 1.0, 1.1
       and 2.0. ``make netlists-1x`` compares the synthesized and final
       netlists of 1.0 and 1.1 with the checksums of the reference run,
       clean-9 since the partition's line-error mend
       (``runs/clean-9-netlists.sha256``). ``+test=counter_saturation``
       passes at ten, with the derivative's own patch of that run
       (``eco/t10_counter_saturation.patch``), since ECO 1's version maps
       slots past slot 80 at ten.
   * - R20
     - At six bit 3 of ``sw<k>_trib`` is held low. ``readout`` compares all
       four bits of a credit's tributary number, so a credit numbered 8 to 15
       must still be ignored, and bit 3 of ``sw<k>_credit_trib`` decides that.
       A case analysis on that input to match the output would leave it
       untimed.
     - minor
     - The case analysis on ``sw<k>_trib[3]`` at six is the only constraint
       that follows the tributary count. The top SDC applies it when
       ``GMPD_TRIBUTARIES`` is 8 or less, and the credit inputs keep their
       budget at both counts (interface, Switch protocol).
     - Sign-off timing and the hand-off SDC at six and at ten, with the credit
       inputs timed.
   * - C1
     - After a line outage the phase error no longer matches the buffer fill.
       A tributary holds 12 words when its line is reset for 1 µs. About 78
       beats fall due in that time and only 6 have data, so the loss can
       become permanent.
     - serious
     - On lost alignment, overflow or underflow the tributary is
       resynchronized. Its buffer, due count and accumulator are cleared, the
       accumulator stops and the filter holds its state. It restarts at 12
       words with the phase error set to zero (specification, Tributary
       resynchronization).
     - ``+test=traffic_events``, with the line reset alone in mid-traffic.
       Paced readout must resume from half fill.
   * - C2
     - An asynchronous reset assertion reaches synchronous resets and
       clock-gate enables at an arbitrary time. An APB reset just before the
       edge that launches a configuration write clears the address but leaves
       the request set, and the core writes address 0.
     - serious
     - Every reset synchronizer is followed by two plain flip-flops, whose
       output alone is used as the synchronous reset and the gate force-open.
       The minimum reset lengths include them (specification, Clocks, modes
       and resets, and Minimum reset lengths).
     - ``+test=resets``, sweeping the APB reset across every cycle of a
       configuration write. The write must complete correctly or not at all.
   * - C3
     - The phase error subtracted 16-byte beats from 8-byte words, so the loop
       settled at twice the rate and the output followed the line's gaps.
     - serious
     - The phase error is words written minus twice the beats made due
       (specification, Phase error).
     - ``+test=workload``, the sustained workload, checking the spacing of
       each tributary's output beats and its fill near 12 words.
   * - C4
     - After a reset of the APB domain alone the register file read back
       values that the core was not using, and after a core reset alone the
       reverse.
     - serious
     - Configuration lives only in the core domain and reads back from there.
       ``STATUS.core_reset`` is set by a core reset and tells software to write
       the configuration again (specification, Clocks, modes and resets).
     - ``+test=resets``, with a core reset alone and an APB reset alone, each
       reading the configuration back after its reset.
