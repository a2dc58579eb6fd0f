Derivative placement (t10-place-1, t10-pass-1)
==============================================

Trial t10-place-1 floorplanned and placed the partition with ``make
build/gmpd_port_t10/4_place.odb`` on commit ``99c5ec6`` (eight threads), by
the same stage scripts as release 1.x, on the netlist before the write-bound
stamps (59,034 cells). The floorplan script derived the outline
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

After the clock tree the trial had +5.5 ps of setup and +10.0 ps of hold on
the core clock, and after global route +0.5 ps and +8.1 ps. It was stopped in
detailed routing when the write-bound stamps changed the netlist.

Full pass t10-pass-1 (``make t10-final`` on commit ``3fc77ef``, the RTL that
was then frozen) placed both levels again. The stamps leave no cell in the
netlist, but they reorder the cells that ABC receives, so the partition
synthesized to 59,154 cells where the trial had 59,034.

.. list-table:: Placement of run t10-pass-1 at SS, ideal clocks
   :header-rows: 1

   * - figure
     - partition
     - top, six (run clean-6)
     - top, ten
   * - placed cells
     - 58,255
     - 35,512
     - 35,841
   * - utilization
     - 51.1%
     - 53.5%
     - 53.0%
   * - worst setup, core registers (ps)
     - +25.7
     - -5.4
     - -7.6
   * - worst setup, ports (ps)
     - -9.8 (``sw_credit_trib[1]``)
     -
     -
   * - line clocks (ps)
     - +2.6
     - -43.5
     - -44.5
   * - global route overflow
     - 0
     - 0
     - 0
   * - M2 / M3 / M4 usage
     - 55.2% / 46.1% / 28.3%
     - 32.8% / 36.8% / 15.8%
     - 32.1% / 34.2% / 19.1%

The top's line misses at placement are the same as release 1.x's: the
partition's timing view puts its line input setup (about 330 ps) behind the
ideal line clock, and the partition's line insertion delay, which the clock
tree adds at the top, returns it. Its core misses are the partition pins of
ports 0 and 3, which cross the neighbouring partition. The die and the top
region follow from the areas as derived in the implementation plan (Release
2.0): 190.90 x 380.16 µm, a region 40.31 µm tall.
