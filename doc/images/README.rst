Layout pictures
===============

The pictures in this folder are generated. ``make pictures`` draws each placed
level with the flow's picture step and scales it down. Each picture names, in
the document that shows it, the commit whose placement it comes from.

=========================  ======================================
file                        content
=========================  ======================================
``holm_twe_placed.png``     top level after placement
``twe_lane_placed.png``     lane after placement
=========================  ======================================
