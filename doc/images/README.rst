Layout pictures
===============

The pictures in this folder are generated. ``make pictures`` draws each placed
level with the flow's picture step and scales it down, and
``make pictures-routed`` does the same for the routed lane. Each picture names, in
the document that shows it, the commit whose placement it comes from.

=========================  ======================================
file                        content
=========================  ======================================
``holm_twe_placed.png``     top level after placement
``twe_lane_placed.png``     lane after placement
``twe_lane_routed.png``     lane after routing and fill
=========================  ======================================
