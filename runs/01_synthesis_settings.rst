Run 01: synthesis settings
==========================

Synthesis of the first complete RTL at the slow corner, LVT and SLVT, was run twice, once
with the stock settings and once with ``SYNTH_ARGS = -noabc`` and an empty adder map.
Timing is zero-wire STA of the synthesized netlist at SS in ``func``.

.. list-table::
   :header-rows: 1

   * - Settings
     - WNS (ps)
     - Area
   * - stock (ABC mapping, FAx1 and HAxp5 adder map)
     - -634.6
     - reference
   * - ``-noabc``, no adder map
     - +157.8
     - about 1% more

The stock adder cells build ripple chains in the builder's counters and comparators. The
flow keeps ``-noabc`` and the empty adder map.
