=========
Run table
=========

The table lists every run that decided something, with the stage it
reached and its main figures. Setup and hold are the worst slack over the
modes and corners that the run timed, at SS for setup and at FF for hold.
Slack and area figures that touch the SRAMs rest on their typical-only
timing views and are estimates. ``runs/signoff.csv`` holds the figures of
the last whole sign-off run, written by the sign-off command itself.

===  ===========================  ========  =========  ======  =========  ========  =====  ==========  =====================================
Run  Stage reached                Commit    Setup      TNS     Hold       Overflow  DRC    Cell area   Record
===  ===========================  ========  =========  ======  =========  ========  =====  ==========  =====================================
1    synthesis                    15077a5   -6 ps (1)  n/a     n/a        n/a       n/a    5,252 um2   ``01_trial_synthesis.rst``
2    placement, ideal clocks      6dc8a53   +38.5 ps   0       n/a        n/a       n/a    n/a         ``02_first_placement.rst``
3    routed, GDS                  1eb777e   +25.4 ps   0       +7.9 ps    0         0      6,908 um2   ``03_first_route.rst``
4    whole sign-off               1eb777e   +25.4 ps   0       +7.9 ps    0         0      6,908 um2   ``04_first_signoff.rst``
5    whole sign-off, PASS         59aabca   +71.5 ps   0       +3.0 ps    0         0      6,913 um2   ``05_signoff_pass.rst``
6    clean checkout, PASS         2f183dd   +71.5 ps   0       +3.0 ps    0         0      6,913 um2   ``06_clean_checkout.rst``
7    whole sign-off, PASS         414b085   +22.2 ps   0       +7.1 ps    0         0      6,647 um2   ``07_scan_by_clock_leaf.rst``
6b   clean checkout, PASS         d9c58b4   +22.2 ps   0       +7.1 ps    0         0      6,647 um2   ``06_clean_checkout.rst``
8    whole sign-off, FAIL         d9c15cb   +70.7 ps   0       +5.9 ps    0         0      6,764 um2   ``08_accumulator_read_register.rst``
9    whole sign-off, PASS         b6dac07   +86.0 ps   0       +7.4 ps    0         0      6,796 um2   ``08_accumulator_read_register.rst``
===  ===========================  ========  =========  ======  =========  ========  =====  ==========  =====================================

(1) The synthesis tool's own layout estimate.
