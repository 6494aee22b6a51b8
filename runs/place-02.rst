place-02: channel mouths cut from the rows
==========================================

With the rows cut under the channel mouths and the clock trace kept per net, placement met setup at the slow corner with ideal clocks, and the stage took 3 minutes instead of 6.5. A second run of the same scripts, after report changes only, gave 1.6 ps of WNS, 56,494 cells and 63.3%, so the multithreaded placer moves these figures by about that much.

.. list-table::
   :header-rows: 1

   * - Figure
     - place-01
     - place-02
   * - setup WNS
     - -34.8 ps
     - 2.8 ps
   * - setup TNS
     - -5,770 ps
     - 0
   * - hold WNS (functional mode, ideal clocks, no hold repair yet)
     -
     - 5.7 ps
   * - standard cells after repair
     - 55,224
     - 55,367
   * - SLVT share
     - 0.0%
     - 0.0%
   * - utilisation
     - 62.5%
     - 63.0%

The worst paths are now the shader-table address adder of stage H (``u_config_bridge.table_base[5]_reg`` to ``u_core.u_lookup.h_address[45]_reg``, 2.8 ps of slack), a ripple of 30 AO and OA cells, and the tag compare into ``u_core.u_lookup.c_hit``. The fill-response paths of place-01 pass with little margin, so they depend on placement.

``make flow-check`` passes every item but two, both caused by the first outline being too small for this netlist::

    FAIL utilisation            63.0% (cells 8251, taps 60, macros 8618 um2 over 26864 um2), target 52%
    FAIL window_density         68.9% of 7412 um2 between x 114.2 and 191.5 um, limit 65%

The floorplan stage derives an outline of 249.7 x 124.9 um for 52% from the synthesized area, which is used once ``outline_from_utilisation`` is set at RTL freeze. Reading ``constraints/shift.sdc`` alone on this database leaves 7,554 endpoints unconstrained, which are the registers behind clock gates whose test enable is held at 1 (OpenSTA passes no clock edge through them). ``signoff run --early`` on this database passes lock, placement (taps), exceptions and constrained, and fails sdc on port delays that no ``[[timing.port]]`` entry covers: the scan ports in functional mode and every port in shift mode::

    fail input_delay/func: scan_in[0], scan_in[10], scan_in[11] and 12 more: no [[timing.port]] gives input_ns (the SDC has [0, 0.555] ns as written at SS)
    fail input_delay/shift: axi_araddr[10], axi_araddr[11], axi_araddr[2] and 868 more: no [[timing.port]] gives input_ns (the SDC has [0, 3] ns as written at SS)

The sign-off configuration needs entries for those budgets (``scan_in[15]`` and ``scan_out[15]`` at 1.111 ns in functional mode, the other scan ports at 0.555 ns, every port at 3 ns in shift mode), and a shift ``[[mode]]``. Not run: clock tree, routing.
