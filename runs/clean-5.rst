Run clean-5: both levels signed off from an empty build folder
==============================================================

Run clean-5 is ``make signoff`` at a fixed eight threads a stage, started
from an empty build folder in the project's own checkout on commit 1539dcc,
so sign-off's lock comparison was judged at both levels. It took 1 hour 45
minutes (6,277 s). ``runs/signoff.csv`` and ``signoff/pending`` were
committed as 2d81023 while the build ran and before either sign-off step
started, and the steps read them from there; that commit changes no flow,
constraint or design file. The changed stages had been tried by hand first
(``closure-trials.rst``), and the routed netlists of both levels are equal
byte for byte to those of the trials cts-trial-3 and top-A.

``signoff run --release`` then ran at both levels on the same build folder,
each with its own output folder.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - partition
     - top
   * - verdict
     - **SIGNOFF PASS**, 29 checks; ``--release`` PASS
     - **SIGNOFF PASS**, 30 checks; ``--release`` PASS
   * - setup slack, all modes and corners
     - +5.4 ps (``line_lock`` output budget, SS)
     - +19.5 ps at SS
   * - hold slack
     - +4.9 ps at FF, ``line_data`` into a FIFO SRAM (estimate: typical-only
       SRAM view); +21.4 ps at SS
     - +9.1 ps at FF
   * - clock-pin slew at TT (60 ps)
     - 54.7 ps
     - 28.6 ps
   * - clock latency, skew at SS (sign-off's figures)
     - 266.3, 62.6 ps
     - 412.7, 51.7 ps
   * - die area (goal)
     - 11,138 µm² (at most 11,430)
     - 54,228 µm², 165.168 x 328.32 µm (at most 54,600)
   * - static drop (estimate: typical-only SRAM view)
     - 0.76%, 5.34 mV (at most 1%)
     - 1.55%, 10.8 mV (at most 2%)
   * - power at TT, workload (estimate: typical-only SRAM view)
     - 43.8 mW
     - 193.3 mW with the four partitions
   * - placed cells, cell area
     - 38,820, 4,743.5 µm²
     - 30,270, 3,676.1 µm²
   * - mutants (all, control)
     - 28 of 30, 18 of 20
     - 28 of 30, 19 of 20
   * - coverage, lines and branches
     - 100%, 99.64%
     - 99.84%, 99.77%
   * - routing, DRC, LVS, IR, crossings, levels, goals, record, lock
     - pass
     - pass

Sign-off's notes on what these checks left out or estimated are listed under
"What was not checked" below.

The worst paths are in ``clean-5-paths.txt`` (``scripts/worst_paths.py``).

Own checks
----------

Every own check and simulation passed, with its fault run.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figures
   * - ``flat_timing``, func and shift, SS and FF
     - PASS, all four
     - func SS setup +9 ps, hold +30 ps; func FF hold +4 ps (core), +15 ps
       (APB); shift setup +174 ps at SS, hold +30 ps at SS, +4 ps at FF
   * - ``clock_tree``, func and shift, SS and FF
     - PASS, all four
     - core insertion 471.6 ps, skew 67.9 ps at SS (295.4 and 52.1 ps at
       FF); late against early 121.0 ps at SS, 83.4 ps at FF; macros
       6.9 ps ahead of the registers' mean at SS; line clocks 102.8 ps and
       6.0 ps
   * - ``level_area``
     - PASS
     - partition 53.3%, top 53.9% (4,918.5 of 9,133.5 µm²); top region
       49.27 µm; widest channel 2.04 µm; outline 1.9878 to 1; SLVT 859 of
       185,550 cells, 0.46%
   * - ``hold_buffers``
     - PASS
     - 479.9 µm², 2.12% of the standard-cell area over five instances:
       cross-domain 0.70%, macro 0.50%, scan 0.67%, other 0.25%; each
       partition 119.4 µm² (2.52% of its own), the top 2.3 µm² (0.06%)
   * - ``scripts-fault``
     - PASS
     - each script failed on its bad input, ``level_area`` also against a
       1.5 to 1 outline
   * - four-state reset simulation and its six fault runs
     - PASS
     - 5,107 line, 6,128 switch and 286 APB samples over 1,500 core cycles,
       none unknown; each run with one reset held off failed as required
   * - scan shift, top (13 chains) and partition (9 chains)
     - PASS
     - 2,641 and 782 shift cycles at 10 ns; the fault run fails as required

Core clock, before and after
----------------------------

Late rising arrivals at SS with the 5% derate over every core register, from
the ``clock_tree`` check (func mode) on clean-4 and on clean-5.

.. list-table::
   :header-rows: 1

   * - instance
     - clean-4 at SS
     - clean-5 at SS
     - clean-5 at FF
   * - top
     - 431.7 to 553.2 ps
     - 429.7 to 447.6 ps
     - 252.4 to 268.3 ps
   * - ``u_port0``
     - 420.0 to 566.7 ps
     - 403.9 to 467.0 ps
     - 243.3 to 290.9 ps
   * - ``u_port1``
     - 395.1 to 541.9 ps
     - 403.7 to 466.8 ps
     - 243.6 to 291.2 ps
   * - ``u_port2``
     - 401.3 to 548.1 ps
     - 408.5 to 471.6 ps
     - 247.9 to 295.4 ps
   * - ``u_port3``
     - 417.9 to 564.5 ps
     - 403.9 to 467.0 ps
     - 243.4 to 290.9 ps
   * - all, insertion and skew
     - 566.7 and 171.5 ps
     - 471.6 and 67.9 ps
     - 295.4 and 52.1 ps

Against the plan's shares: a partition's registers spread over 63.1 ps
behind its pin (60 ps planned), the four pins lie within 4.8 ps of each other
(15 ps), and the top's registers, 17.9 ps from end to end, lie inside the
partitions' window. At global route the top's feeds to ports 0 and 3 read
54.8 and 54.1 ps of slew at TT, and those to ports 1 and 2, 52.3 and 51.5 ps
(trial top-outline-5, same placement and tree).

Each class, before and after
----------------------------

.. list-table::
   :header-rows: 1

   * - class
     - clean-4
     - clean-5
   * - core skew at SS (at most 100 ps)
     - 171.5 ps (insertion 566.7 ps)
     - 67.9 ps (insertion 471.6 ps)
   * - top die area (at most 54,600 µm²)
     - 56,496 µm²
     - 54,228 µm²
   * - top utilization (52% +/- 4%)
     - 43.4%
     - 53.9%
   * - delay cells placed on single inputs
     - APB inputs and scan inputs of chains 0 to 7
     - none; top hold +9.1 ps at FF, flat hold +4 ps at FF and +30 ps at SS
   * - hold buffers (at most 10%)
     - 2.51%
     - 2.12%
   * - ECO clock-slew buffers in series
     - 26 partition sinks behind added stages
     - none added; no clock pin over 55 ps after the ECO stage at either
       level

What was not checked
--------------------

The ECO stage's new clock-slew repair (sizing up or splitting a leaf) had
nothing to do on this run, since no clock pin read over 55 ps at either
level, so that path of the script has not run on a design. The hold
offsets read at most 0.4 ps at every stage of both levels on this run, so
the repair's earliest reference lay within 0.4 ps of the register that the
constraints already use; the trial top-outline-3 read 11.8 and 5.3 ps at
its clock tree stage.

Sign-off's reports of this run carry the notes below on what each check left
out or estimated. Every check passed with them.

.. list-table::
   :header-rows: 1

   * - check
     - partition
     - top
   * - DRC
     - the deck ran on 36 of the die's 119 windows; 16,931 markers in 11
       rules that stock blocks also break were not judged
     - 113 of 561 windows; 152,848 markers in 19 such rules not judged
   * - LVS
     - the kit has no LVS deck, so metal and vias were traced to the cells'
       pins and no device was extracted
     - the same, and each partition was traced to its pins and not checked
       inside
   * - DRC and LVS of the SRAMs
     - no layout, taken as their LEF pins
     - the same
   * - RTL and netlist comparison
     - proved in full with ``scan_en`` at 0; the scan outputs were not
       compared
     - the same, with the partitions' ``scan_in`` at 0; 7 of the RTL
       comparison's 9,478 compare points, products of the loop filter
       (``ki_part2``, ``kp_part2``), were not proved and rest on 64 random
       runs of 20,000 cycles, which showed no difference
   * - power
     - glitch power left out, since activity comes from a simulation without
       cell delays; SRAM power only as their Liberty states
     - the same; each partition counted at the 43.79 mW of its own run
   * - IR drop
     - static, ideal supplies at the 53 M5 pin shapes of each net; includes
       the SRAMs' estimated power
     - static, ideal supplies at the 15 M9 straps of each net; the same
   * - timing
     - paths that touch an SRAM are estimates, because the SRAM macros have
       only a typical Liberty (flow and sign-off derate their cell delays by
       10%); one set of RC rules serves SS and FF
     - the same; the partitions are timed through their Liberty views, not
       flat (the own check ``flat_timing`` times them flat)
   * - crossings
     - structure only (Gray coding, pulse widths and data stability are left
       to the bench); none searched inside the FIFO macros or in ``shift``
     - the same, none inside the partitions; ``core_rst_n`` and
       ``u_port*.cfg_rdata`` listed with a reason and not verified
   * - coverage
     - nothing left out
     - two exclusions with a reason leave out 2 of 575 points each, in
       ``elastic_buffer`` (the top row is never a read row) and in
       ``loop_filter`` (the increment cannot pass 2^32 - 1)
   * - other
     - the bench reaches the partition through the top's testbench; no
       antenna rules in the kit; no fanout limit in Liberty or the SDC;
       resets bounded by ``set_max_delay`` alone
     - no antenna rules, no fanout limit, resets bounded alone, as at the
       partition
