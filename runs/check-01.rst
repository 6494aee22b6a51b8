check-01: floorplan check on a damaged DEF
==========================================

The check was run on a copy of a place-02 database written as DEF, in which only ``node_out[5]`` was moved east by two M7 tracks (from x = 119.760 um to 119.888 um)::

    make flow-check CHECK_INPUT=build/flow/check/4_place_pin_moved.def

It failed on that pin, and on the two items that also fail on the unchanged database::

    FAIL node_pins              528 bits, 1 not below their input, 0 out of order, band 119.1 to 186.6 um
    flow check: 3 failed

On the unchanged database ``node_pins`` passes. The other items were not damaged on purpose.
