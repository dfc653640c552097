Layout pictures
===============

The pictures in this folder are generated. ``make pictures`` draws each placed
level with the flow's picture step and scales it down, ``make
pictures-routed`` does the same for both routed levels, and ``make ir-maps``
draws the IR drop maps from the last sign-off runs with
``scripts/ir_map.py``. ``make pictures-eco`` draws release 1.1's routed top,
the ECO's layout, and the map of the cells that the ECO changed with
``eco/drain_order/eco_map.py``. ``make power-pictures`` draws release 1.2's
respun lane, and ``make power-ir-maps`` the IR maps from release 1.2's
sign-off runs. ``make fast-pictures`` and ``make fast-ir-maps`` draw release
1.3's routed levels, the 1.1 GHz grade, and its IR maps from the grade's
sign-off runs. ``make spares-pictures`` draws release 1.4's routed levels,
the spare-cell base, and maps of its spare groups with
``scripts/spare_map.py``, and ``make spares-ir-maps`` its IR maps. ``make
axi-pictures`` draws release 1.5's routed top, the ECO ``axi_wvalid``, and
``make axi-ir-maps`` its IR map. Each picture names, in the document that
shows it, the commit whose layout or run it comes from.

==========================================  ================================================
file                                        content
==========================================  ================================================
``holm_twe_placed.png``                     top level after placement
``twe_lane_placed.png``                     lane after placement
``holm_twe_routed.png``                     top level of release 1.1 after the ECO and fill
``holm_twe_routed_small.png``               the same, 800 pixels wide, for the README
``holm_twe_eco_cells.png``                  cells round the arbiter, x 300 to 410 um and y 0
                                            to 45 um: kept (gray), removed by the ECO at
                                            their old places (blue), added (red), the new
                                            flop (black)
``twe_lane_routed.png``                     lane of releases 1.0 and 1.1 after routing and
                                            fill
``twe_lane_power_routed.png``               lane of release 1.2, respun for power, after
                                            routing and fill
``holm_twe_fast_routed.png``                top level of release 1.3, the 1.1 GHz grade,
                                            after routing and fill
``holm_twe_fast_routed_small.png``          the same, 800 pixels wide, for the README
``twe_lane_fast_routed.png``                lane of release 1.3 after routing and fill
``holm_twe_fast_ir.png``                    top's static drop of release 1.3 on VDD and VSS
                                            at its power virus load
``twe_lane_fast_ir.png``                    lane's static drop of release 1.3, on its own
                                            scale
``holm_twe_spares_routed.png``              top level of release 1.4, the spare-cell base,
                                            after routing and fill, from the build of
                                            commit 38a095a
``holm_twe_spares_routed_small.png``        the same, 800 pixels wide, for the README
``twe_lane_spares_routed.png``              lane of release 1.4 after routing and fill
``holm_twe_spares_map.png``                 spare groups of release 1.4's top: groups on
                                            ``clk`` red, on ``ring_clk`` blue, blocks gray
``twe_lane_spares_map.png``                 spare groups of release 1.4's lane
``holm_twe_spares_ir.png``                  top's static drop of release 1.4 on VDD and
                                            VSS at its power virus load, from the hand-off
                                            of the fresh clone at commit 8b476aa
``twe_lane_spares_ir.png``                  lane's static drop of release 1.4, on its own
                                            scale, from the same hand-off
``holm_twe_axi_wvalid_routed.png``          top level of release 1.5 after the metal-only
                                            ECO, from the build of commit 0ae70d8
``holm_twe_axi_wvalid_routed_small.png``    the same, 800 pixels wide, for the README
``holm_twe_axi_wvalid_ir.png``              top's static drop of release 1.5 on VDD and
                                            VSS at its power virus load, from the sign-off
                                            run of ``holm_twe_axi_wvalid`` in the fresh
                                            clone of commit 96beee3
``holm_twe_ir.png``                         top's static drop on VDD and VSS at the power
                                            virus load, scale 0 to 3%, of release 1.2:
                                            drawn by ``make power-ir-maps`` from the
                                            sign-off run of ``holm_twe_power`` on the build
                                            of commit 75cf792
``twe_lane_ir.png``                         respun lane's static drop on VDD and VSS at the
                                            power virus load, scale 0 to 0.2%, from the
                                            sign-off run of ``twe_lane_power`` on the same
                                            build
==========================================  ================================================
