Layout pictures
===============

The pictures in this folder are generated. ``make pictures`` draws each placed
level with the flow's picture step and scales it down, ``make
pictures-routed`` does the same for both routed levels, and ``make ir-maps``
draws the IR drop maps from the last sign-off runs with
``scripts/ir_map.py``          . Each picture names, in the document that shows it, the
commit whose layout or run it comes from.

=============================  ================================================
file                           content
=============================  ================================================
``holm_twe_placed.png``        top level after placement
``twe_lane_placed.png``        lane after placement
``holm_twe_routed.png``        top level after routing and fill
``holm_twe_routed_small.png``  the same, 800 pixels wide, for the README
``twe_lane_routed.png``        lane after routing and fill
``holm_twe_ir.png``            top's static drop on VDD and VSS at the power
                               virus load, scale 0 to 3%
``twe_lane_ir.png``            lane's static drop on VDD and VSS at the power
                               virus load, scale 0 to 0.2%
=============================  ================================================
