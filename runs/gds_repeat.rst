Repeatable GDS
==============

Sign-off takes the lane's power into the top's power and IR drop only from a
lane run whose report names the lane GDS that the top reads. The streamer
stamped the library and every cell of the GDS with the time of writing, so a
rebuild of the lane from the same database gave another file, and the top's
power and IR then read an older lane report with only a note. One such run read
104 mW for the top instead of 152 mW.

The finishing stage now rewrites each level's GDS with zero time stamps
(``scripts/gds_rewrite.py``, called from ``flow/finish.tcl``), after the top's
merge with the lane. The same database then gives the same bytes.

Check
-----

The lane was built to GDS in a scratch build from the working tree on commit
319eb7f, and its finishing stage was then run a second time on the same routed
database (the stage's done mark removed, ``make final-lane``):

.. code-block:: text

   first   f0b24cb46433468ce6d7d85b89e67a5b44894861da354866d50710c58c29be4e  final.gds
   second  f0b24cb46433468ce6d7d85b89e67a5b44894861da354866d50710c58c29be4e  final.gds

Both files are 35,628,854 bytes. The rewrite was first tried on the lane GDS
of commit a87903a: two rewrites of that file, two seconds apart, gave equal
checksums (``be5bcd29...``), while the stamped file itself read
``46c1633b...``.

The release build then rebuilt both levels from a fresh clone of commit
10ec444, and gave the same bytes as the scratch build of the same flow for
both levels:

.. code-block:: text

   lane  f0b24cb46433468ce6d7d85b89e67a5b44894861da354866d50710c58c29be4e  35,628,854 bytes
   top   c544bb0fcfb36bce4c0bbd4bd45b2278f510bd276eefab38408177379e9dd5c7  168,943,358 bytes
