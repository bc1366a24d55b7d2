Runs
====

One row for each run that decided something. Timing is setup at the SS
corner with ideal clocks and estimated wires, in ps, unless a row says
otherwise. Hold, overflow and DRC counts start with the clock tree and
routing, so they are empty for placement runs. Area is the standard-cell,
tap and macro area of the level.

====================== ========== ============== ============== ========= ======== ====== ======== ===== ========== ===========================
run                    commit     level          stage reached  WNS       TNS      hold   overflow DRC   area um2   record
====================== ========== ============== ============== ========= ======== ====== ======== ===== ========== ===========================
synth-w6-w8            f2c2349    ambleside_acct synthesis      \-        \-       \-     \-       \-    \-         `Trial synthesis`_
place-1                54d79f9    ambleside_acct placement      -203.5    -3,256   \-     \-       \-    78,060     `Trial placement`_
place-2                54d79f9    ambleside_acct placement      -136.5    -661     \-     \-       \-    78,060     `Trial placement`_
place-3                f2c2349    acct_partition placement      -46.6     -20,814  \-     \-       \-    9,499      `Trial placement`_
place-4                f2c2349    acct_partition placement      0 (+74.1) 0        \-     \-       \-    9,439      `Trial placement`_
place-4                f2c2349    ambleside_acct placement      -9.8      -9.8     \-     \-       \-    78,056     `Trial placement`_
====================== ========== ============== ============== ========= ======== ====== ======== ===== ========== ===========================

.. _Trial synthesis: trial_synthesis.rst
.. _Trial placement: trial_placement.rst
