Derivative placement (t10-place-1)
==================================

The partition was floorplanned and placed with ``make
build/gmpd_port_t10/4_place.odb`` on commit ``99c5ec6`` (eight threads), by
the same stage scripts as release 1.x. The floorplan script derived the outline
from the synthesized areas of both derivative levels (``runs/t10-synthesis.rst``):
186.19 x 84.24 µm, against about 189 x 84 µm in the plan. Scan flops, clock
gates, the 5% derate and the 3% setup uncertainty were in, with ideal clocks.

.. list-table:: Partition after placement, at SS
   :header-rows: 1

   * - figure
     - six (run clean-6)
     - ten
   * - outline (µm)
     - 161.14 x 69.12
     - 186.19 x 84.24
   * - placed cells
     - 39,208
     - 58,138
   * - utilization
     - 51.3%
     - 51.0%
   * - worst setup, register to register (ps)
     - +78.1
     - +15.1
   * - worst setup, ports (ps)
     - -10.8 (``sw_credit_trib[3]``)
     - -5.4 (``inc_value[29]``)
   * - worst setup, line clock (ps)
     - +2.6
     - +3.3
   * - global route overflow
     - 0
     - 0
   * - M2 / M3 / M4 usage
     - 54.4% / 44.1% / 28.5%
     - 54.7% / 46.6% / 26.8%

The placed setup is within 5% of the core period (at worst -47.7 ps), so the
RTL needed no change for timing. The worst register paths at ten start at the
increment hold register of ``port_status`` and end in ``readout``'s due counts
and credit counters, whose per-tributary arrays grow from six to ten entries
(18 levels of logic). The 80-byte steering fan-out of ``byte_steer`` and
``eb_write``, the risk the plan named for ten, does not appear among the 20
worst paths: its lane selects are prepared a beat ahead and each word byte is
a registered 16:1 multiplexer, so the wider fan-out costs wire, not depth.
The worst port paths are the inputs from the top, on a 190 ps input budget.

After the clock tree the partition had +5.5 ps of setup and +10.0 ps of hold
on the core clock, and after global route +0.5 ps and +8.1 ps
(``build/gmpd_port_t10/reports/5_cts_summary.txt`` and ``5_grt_summary.txt``).
