ECO 1 bench: saturating error counters
======================================

In release 1.1 the four 16-bit error fields of a tributary row (CRC-8 and
CRC-5 errors in ``CRC_ERRORS``, overflows and underflows in ``FLOW_ERRORS``)
stop at 0xFFFF until the clear walk of the next core reset, while ``WORDS``
and ``BEATS`` keep wrapping. The bench change is ``eco/eco1_tb.patch``, which
``make eco1-sources`` applies to the copy of the bench beside the patched
counters. It adds the run ``counter_saturation``, listed in the ECO's design
file, and makes the bench's own counter model saturate the error fields.

The run presets the rows of tributary 2 of port 0 and tributary 4 of port 3
with both CRC fields at 0xFFFF, both flow fields at 0xFFF8 and the traffic
counters 256 words and 128 beats short of 2^32. The row below each is preset
to 0x7FFF and 0x7FF8, so that a saturation taken from bit 15 shows there, and
the row above each keeps the zeros of the walk. Data then flows, and the
traffic counters must wrap. Gain steps make every tributary overflow and then
underflow, and each flow field of the preset rows is read after the bench has
seen enough events to take it past the top and again after two more. Bad CRC-8
and CRC-5 bytes come in the JC of the second and third multiframes. Every
field of the six rows must read its preset plus the bench's count, with the
error fields held at 0xFFFF, and all six rows must read 0 after a final core
reset.

Counter presets
---------------

The CRC fields see at most one error a multiframe, so counting them to the top
would take 65,535 multiframes (6.1 s). The rows are therefore preset through a
backdoor. The copy's model of ``fakeram7_128x64`` reads four variables of
``gmpd_tb_pkg`` and writes the requested word when the instance path contains
the requested name (``u_error_ram`` or ``u_traffic_ram``). The loop filter's
state RAM uses the same model and is never matched. The bench writes its
presets after the clear walk and before any tributary is enabled, so no flush
meets them, and it keeps no reference into ``dut``. Sign-off compiled
``gmpd_pkg`` and ``gmpd_tb_pkg`` ahead of the macro models in the bench
builds of eco1-bench-1, eco1-wrap-1 and eco1-mut-1.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - command
     - result
   * - eco1-bench-1
     - ``make eco1-sources && signoff run signoff/gmpd_top_eco1.toml --only lock,design,bench,coverage -j 4``
     - design PASS (14 of 14), bench PASS (13 of 13, five runs, 22.7 s of simulation), coverage PASS (99.84% of lines, 1229 of 1231, and 99.77% of branches, 434 of 435); lock N/A
   * - eco1-wrap-1
     - the same bench in a scratch copy of the project built without ``eco/eco1_rtl.patch``, ``--only design,bench``
     - bench FAIL: ``counter_saturation`` fails with 32 errors, the other four runs pass
   * - eco1-mut-1
     - ``signoff run signoff/gmpd_top_eco1.toml --only mutants -j 4``
     - PASS in 495 s: 28 of 30 caught over all modules (3 proved equivalent), 19 of 20 in control logic (2 proved equivalent)
   * - eco1-bench10-1
     - ``signoff run signoff/gmpd_top.toml --only lock,design,bench -j 4``
     - design PASS (14 of 14), bench PASS (12 of 12) for the release 1.0 bench on the release 1.0 RTL; lock N/A

``counter_saturation`` took 202 µs of simulated time and 6.8 s of wall time in
eco1-bench-1. On the release 1.0 counters (eco1-wrap-1) every preset field
fails and the rows beside them pass. The first lines are::

    ERROR 75176.3 ns, cycle 78785: low gains, past the top: FLOW_ERRORS[0][2] overflow field reads 0x0007, expected 0xffff to 0xffff
    ERROR 154561.3 ns, cycle 161980: CRC_ERRORS[0][2] CRC-8 field reads 0x0000, expected 0xffff
    ERROR 200101.3 ns, cycle 209706: CRC_ERRORS[0][2] CRC-8 field reads 0x0001, expected 0xffff

Mutants
-------

The draw of eco1-mut-1 holds no mutant in the update or saturation lines of
``counters.sv``. Its three mutants in that file are 16 (``read_issue``,
caught by ``model``), 21 (the clock pin of the error SRAM, caught by
``workload``) and 96 (``read_response_data`` loaded every cycle, proved
equivalent). The survivors 9, 26 and 94 are those of release 1.0's draw, with
the arguments given in "Bench and mutants on the RTL" (Third run).

To judge the new run on the lines that the draw missed, eight hand-made
mutants of the saturation lines were built in scratch copies of the patched
RTL and run through ``counter_saturation`` alone. The RTL and the draw were
not changed. Every one fails the run:

.. list-table::
   :header-rows: 1

   * - change
     - first failing line
   * - saturated value 0xFFFE
     - ``FLOW_ERRORS[0][2] overflow field reads 0xfffe, expected 0xffff to 0xffff``
   * - saturated value 0x7FFF
     - ``FLOW_ERRORS[0][2] overflow field reads 0x8004, expected 0xffff to 0xffff``
   * - saturation taken from bit 15 of the sum
     - ``FLOW_ERRORS[0][1] overflow field reads 0x0003, expected 0x8000 to 0x8006``
   * - CRC-8 field wraps
     - ``CRC_ERRORS[0][2] CRC-8 field reads 0x0000, expected 0xffff``
   * - CRC-5 field wraps
     - ``CRC_ERRORS[0][2] CRC-5 field reads 0x0000, expected 0xffff``
   * - overflow field wraps
     - ``FLOW_ERRORS[0][2] overflow field reads 0x0007, expected 0xffff to 0xffff``
   * - underflow field wraps
     - ``FLOW_ERRORS[0][2] underflow field reads 0x0005, expected 0xffff to 0xffff``
   * - carry-in of the underflow sum at 1
     - ``FLOW_ERRORS[0][0] underflow field reads 0xffff, expected 0x0000 to 0x0000``

Not run and open
----------------

* Gate-level simulation was not part of these runs (see the end of this
  record for the sign-off runs that made it).
* Lock is N/A in every run above, which ran outside the project's own
  folder. It was judged in run clean-6.
* Every run used seed 1.
* The partition's coverage was not repeated, since the ECO leaves the partition
  unchanged.
* The saturated fields start from presets and never count up from the clear
  walk. Each CRC flush carries a count of 1, so only the flow fields see a
  flush of several events that passes the top. Rows of ports 1 and 2 are not
  exercised by the new run.
* The copy's ``fakeram7_128x64`` model needs ``gmpd_tb_pkg``. The flow's own
  reset and scan simulations compile release 1.0's macro models and were not
  pointed at the copy.

Gate-level simulation was left out of the runs above. Sign-off's ``gatesim``
then ran every bench run, ``counter_saturation`` included, on the ECO's
resynthesized and final netlists from random starts and from all ones, and
passed (10 of 10 items, run clean-6 and trial eco1-trial-2), so the backdoor
preset found the counter SRAMs in the flattened netlists.
