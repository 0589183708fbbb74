Runs
====

Every run is at the slow corner in ``func`` with ideal clocks. Area is the placed design
area with the macros (15,069 um2) unless the row says otherwise. No run has reached global
routing yet, so overflow and DRC counts do not exist.

.. list-table::
   :header-rows: 1
   :widths: 6 16 22 10 12 10 10 14

   * - Run
     - RTL
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow, DRC
     - Area (um2)
   * - `01 <01_synthesis_settings.rst>`_
     - first complete RTL
     - synthesis, two settings
     - +157.8 (zero wire)
     - not recorded
     - not recorded
     - none
     - about 1% over stock
   * - `02 <02_first_placement.rst>`_
     - first complete RTL
     - detailed placement
     - -308.5
     - -298,977
     - not recorded
     - none
     - not recorded
   * - `03 <03_builder_pipelining.rst>`_
     - ``393e818``
     - detailed placement
     - -10.4
     - -11.7
     - +21.9
     - none
     - 10,800 cells only
   * - `04 <04_sort_width.rst>`_
     - ``074e2f5``, widths 4 and 8
     - synthesis
     - not timed
     - not timed
     - not timed
     - none
     - 25,132 and 25,278 (synthesis)
   * - `05 <05_final_placement.rst>`_
     - ``656c193``
     - placement with timing repair
     - -8.0
     - -127
     - +36.8
     - none
     - 26,547
