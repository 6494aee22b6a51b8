place-03: the 52% outline and a window of 15 entries
====================================================

place-02 met setup on the first outline of 232 x 116 um, but at 63% utilisation, so the floorplan check failed its utilisation and window-density items. The floorplan stage now derives the core from the scan-swapped netlist at 52% and a 2:1 aspect. The first synthesis count also set ``WINDOW_DEPTH`` to 15 (47,978 cells, against 48,671 at 16 and a plan of 48,000), which this run is the first to place.

The new supply item of the floorplan check failed at once on the first run at the new outline::

    FAIL supplies               14222 supply pins off their net input11664/VDD input11664/VSS place7266/VDD place7266/VSS

The buffers that placement and repair add had no supply connections, because ``global_connect`` ran only in the power-grid stage. It now runs again before the placed database is written. The utilisation item first read 54.1% because it was taken after repair; it now reads the area recorded before global placement, where the outline is fixed.

.. list-table::
   :header-rows: 1

   * - Figure
     - place-02
     - place-03
   * - core (um)
     - 232.00 x 116.00
     - 250.56 x 125.28
   * - window depth
     - 16
     - 15
   * - synthesised cells
     - 48,348
     - 47,978
   * - placed cells (taps included)
     - 55,367 without taps
     - 57,609
   * - utilisation before repair, after repair
     - 63.0% after
     - 51.7%, 54.3%
   * - setup WNS, TNS (SS, ideal clocks)
     - +2.8 ps, 0
     - +0.2 ps, 0
   * - SLVT share
     - 0.0%
     - 0.0% (21 cells)
   * - window region density
     - 68.9%
     - 55.9%

The worst path is still the shader-table address adder of stage H, ``u_config_bridge.table_base[5]_reg`` to ``u_core.u_lookup.h_address[45]_reg``, met by 0.2 ps. Every item of ``make flow-check`` passes, and ``signoff run --early`` on this database passes lock, placement, exceptions, constrained and sdc in both modes. Not run: clock tree, hold repair, routing.
