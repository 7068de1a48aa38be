===============================
Run 14: rebuild of release 1.1
===============================

1. Build
========

Release 1.1 is rebuilt from its own commit, because its sources and ECO
rules left main when the clamp was merged into the RTL. Commit 4b52caa was
cloned into a new folder with an empty build folder, and ``make final
handoff`` then ``make eco`` ran there in 6 min 0 s. The first rebuilt
release 1.0's database and views, the second took the ECO in on that
database and wrote its views. ``flow/handoff_manifest.py`` then listed the
ECO's hand-off folder.

No sign-off ran. Release 1.1's verdict is that of run 13, and a sign-off of
that commit today would fail at the lock, whose bench and vectors are those
of the merged sources.

2. Views against the manifest
=============================

Every view but the GDS has the SHA-256 of the release 1.1 manifest.

==========================  ============  ==========================
File                               Bytes  Against the manifest
==========================  ============  ==========================
electra_wce.gds               77,489,046  differs in 1,020 bytes
electra_wce.lef                   61,740  equal
electra_wce.v                  5,794,106  equal
electra_wce_slow.lib           1,078,957  equal
electra_wce_fast.lib           1,065,331  equal
electra_wce_slow.spef         51,855,381  equal
electra_wce_fast.spef         51,855,428  equal
electra_wce_func_slow.sdc        132,931  equal
electra_wce_func_fast.sdc        132,931  equal
electra_wce_shift_slow.sdc       133,255  equal
electra_wce_shift_fast.sdc       133,255  equal
==========================  ============  ==========================

The two GDS files were read record by record (8,370,125 records each). They
hold the same records in the same order, and the 170 records that differ
are the library header (BGNLIB) and the 169 structure headers (BGNSTR),
each of which carries the date and time at which the file was written. No
other record differs. Since release 1.2 the GDS is written without those
dates, so that a rebuild gives it byte for byte.
