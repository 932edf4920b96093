Floorplan check on bad inputs
=============================

``scripts/check_floorplan.py`` holds the placed design and the flow's settings
to the floorplan targets in CI (``make ci-place``). We ran it by hand on
release 1.3's floorplan and placement databases (``2_1_floorplan.odb`` and
``3_place.odb`` of the clean checkout of 97f79df) three times: with the
committed settings and pad map, with a copy of the pad map in which
``adc_data[0]`` and ``adc_data[1]`` exchange positions, and with a copy of
``flow/config.mk`` whose ``MAX_ROUTING_LAYER`` is Metal5. Each run used
``openroad -python -threads 2``.

.. list-table::
   :header-rows: 1

   * - input
     - exit
     - result
   * - committed settings and pad map
     - 0
     - 21 passed, 0 failed, 1 not checked
   * - pad map with two south pads exchanged
     - 1
     - 20 passed, 1 failed, 1 not checked
   * - settings with Metal5 as the top routing layer
     - 1
     - 20 passed, 1 failed, 1 not checked

The failing lines::

    FAIL         pads south               order differs at position 1: adc_data[0] in place of adc_data[1]
    FAIL         routing layers (flow)    MIN_ROUTING_LAYER Metal1, MAX_ROUTING_LAYER Metal5

The item left unchecked in every run is the scan chains, which
``scripts/check_scan.py`` holds to the scan targets on the same database. The
other items (outline, aspect, utilization, macro rows, orientation, halos,
the strip blockage and the pads of the other edges) were not given a bad
input in this run.
