place-02: channel mouths cut from the rows
==========================================

With the rows cut under the channel mouths and the clock trace kept per net, placement met setup at the slow corner with ideal clocks, and the stage took 3 minutes instead of 6.5.

.. list-table::
   :header-rows: 1

   * - Figure
     - place-01
     - place-02
   * - setup WNS
     - -34.8 ps
     - 1.6 ps
   * - setup TNS
     - -5,770 ps
     - 0
   * - hold WNS (functional mode, ideal clocks, no hold repair yet)
     -
     - 5.7 ps
   * - standard cells after repair
     - 55,224
     - 56,494
   * - SLVT share
     - 0.0%
     - 0.0%
   * - utilisation
     - 62.5%
     - 63.3%

The worst paths are now the shader-table address adder of stage H (``u_config_bridge.table_base[5]_reg`` to ``u_core.u_lookup.h_address[45]_reg``, 2.8 ps of slack), a ripple of 30 AO and OA cells, and the tag compare into ``u_core.u_lookup.c_hit``. The fill-response paths of place-01 pass with little margin, so they depend on placement.

``make flow-check`` passes every item but two, both caused by the first outline being too small for this netlist::

    FAIL utilisation            63.3% (cells 8332, taps 60, macros 8618 um2 over 26864 um2), target 52%
    FAIL window_density         69.7% of 7412 um2 between x 114.2 and 191.5 um, limit 65%

The floorplan stage derives an outline of 249.7 x 124.9 um for 52% from the synthesized area, which is used once ``outline_from_utilisation`` is set at RTL freeze. Reading ``constraints/shift.sdc`` alone on this database leaves 7,554 endpoints unconstrained, which are the registers behind clock gates whose test enable is held at 1 (OpenSTA passes no clock edge through them). Not run: clock tree, routing, ``signoff run --early``.
