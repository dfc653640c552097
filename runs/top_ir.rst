Top IR drop
===========

The top's static drop is measured by sign-off at the power virus's own power,
fed at the bump sites (``power.sources``), against the top's share of 1.9% per
rail. The lanes and SRAMs enter as macro power (110.5 mW of the top's 151.1
mW). Each attempt below rebuilt the top from its grid stage and ran
``signoff run signoff/holm_twe.toml --only power,ir,slack``.

Attempts
--------

=======  ==================================================  ==========  ==========  =================
attempt  grid                                                VDD drop    VSS drop    setup at SS
=======  ==================================================  ==========  ==========  =================
1        M9 at 12.5 um a net, one feed point a bump          3.39%       4.43%       +51.0 ps
2        the same, five feed points on each strap under      3.07%       1.79%       +51.0 ps
         the pad
3        M9 at 8 um a net, two straps of each net under      2.13%       1.83%       +43.1 ps
         every pad
=======  ==================================================  ==========  ==========  =================

Attempts 1 and 2 come from the whole sign-off run of commit 177c3e5 and its
rerun of ``power`` and ``ir``. Attempt 3 is the committed grid.

Cause
-----

The bumps stand on two rows at 47 and 97 um from the south edge, 50 um apart,
with VDD and VSS alternating. With straps of one net 12.5 um apart, a 16 um pad
held one VDD strap but two VSS straps, which is why VDD read almost twice
VSS's drop in attempt 2. At 8 um every pad holds two straps of its net. The
worst point of both rails is now at the south edge under the center (377.2,
6.75 um), where the clock root, the drain's last stage and the AXI writer draw
their current 40 um south of the nearest bump row:

.. code-block:: text

   fail drop/VDD: 2.13 % (at most 1.9), 14.9 mV at clkbuf_leaf_13__13510_ (377.19, 6.75)
   pass drop/VSS: 1.8256 % (at most 1.9), 12.8 mV at clkbuf_11_8__f_clk (360.72, 10.8)

A fourth attempt set M8 to 8 um a net and M9 to 2 um, the layer's widest.
Its routed top met setup by 89.6 ps at SS, but the power virus run failed on
its final netlist (``tile 1 row 0: W data bits 256+:64 are 60abd82a0c62d217,
expected 0000000000000000`` at 154 ns), so no drop was read. The failure was
not analysed in this session, and the attempt was not kept.

Open
----

VDD misses by 0.23 points. The next steps are to find why the fourth
attempt's netlist failed the power virus run, then wider M9 and denser M8
straps over the band, and spreading the clock root's buffers along the band. Only ``power``, ``ir`` and ``slack`` were run on the
attempt 3 grid; the other checks of the whole sign-off ran on the grid of
attempt 2.
