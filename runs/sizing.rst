Sizing of the port partition
============================

The partition was synthesized at four values of ``TRIBUTARIES`` with the
project's synthesis script (``flow/synth.tcl``, ABC area script, RVT and LVT
at the slow corner) on the RTL of commit ``039cfa0``. Each copy of the RTL
differed only in the package's ``TRIBUTARIES``. The counts include flip-flops,
clock gates and tie cells, and exclude the five macros.

.. list-table::
   :header-rows: 1

   * - ``TRIBUTARIES``
     - cells
     - flip-flops
     - cell area (um2)
   * - 6
     - 39,563
     - 4,302
     - 4,378.9
   * - 7
     - 44,376
     - 4,748
     - 4,887.2
   * - 8
     - 49,479
     - 5,196
     - 5,431.9
   * - 10
     - 59,081
     - 6,096
     - 6,480.8

Each tributary costs about 4,900 cells, most of it in ``byte_steer`` (a 16:1
byte multiplexer for each of the tributary's 8 word bytes, in two registered
stages) and in the assembly and holding words of ``eb_write``. The fixed part
is about 10,200 cells. The partition's planned size of 26,000 cells is not
reached at any allowed setting. ``TRIBUTARIES`` is set to 6, the nearest,
which carries six ODU2 (60.2 Gb/s) a port. No function was removed.

The counts were made by ``make BUILD=build/sizing/tN RTL_DIR=build/sizing/rtl_tN
build/sizing/tN/gmpd_port/1_synth.v`` on a copy of ``rtl/`` with the package
edited.
