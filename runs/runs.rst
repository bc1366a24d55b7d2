Runs
====

One row for each run that decided something. Timing is setup at the SS
corner with ideal clocks and estimated wires, in ps, unless a row says
otherwise. Hold (at the FF corner), overflow and DRC counts start with the clock tree and
routing, so they are empty for placement runs. From the clock tree on, clocks
are propagated; sign-off rows give the command's own figures. The RTL freeze
is recorded in `RTL freeze`_. Area is the standard-cell,
tap and macro area of the level. The ECO route rows of first-failure capture
(``eco-ff-*``) give the worst slack through the changed nets, in the flow's
own timing of ``make eco-paths``.

====================== ========== =================== ============== ========= ======== ====== ======== ===== ========== ===========================
run                    commit     level               stage reached  WNS       TNS      hold   overflow DRC   area um2   record
====================== ========== =================== ============== ========= ======== ====== ======== ===== ========== ===========================
synth-w6-w8            f2c2349    ambleside_acct      synthesis      \-        \-       \-     \-       \-    \-         `Trial synthesis`_
place-1                54d79f9    ambleside_acct      placement      -203.5    -3,256   \-     \-       \-    78,060     `Trial placement`_
place-2                54d79f9    ambleside_acct      placement      -136.5    -661     \-     \-       \-    78,060     `Trial placement`_
place-3                f2c2349    acct_partition      placement      -46.6     -20,814  \-     \-       \-    9,499      `Trial placement`_
place-4                f2c2349    acct_partition      placement      0 (+74.1) 0        \-     \-       \-    9,439      `Trial placement`_
place-4                f2c2349    ambleside_acct      placement      -9.8      -9.8     \-     \-       \-    78,056     `Trial placement`_
place-5                3ece68d    acct_partition      finish         +30.5     0        +7.7   0        0     9,878      `Partition back end`_
route-R0               f243011    ambleside_acct      global route   -564.7    -869,138 -28.9  13       \-    78,323     `Top back end`_
route-R8               3ece68d    ambleside_acct      finish         +36.0     0        +10.9  0        0     78,790     `Top back end`_
signoff-part-2         0547a47    acct_partition      sign-off PASS  +36.3     0        +7.6   0        0     9,878      `First full sign-off`_
signoff-top-1          b8e9158    ambleside_acct      sign-off FAIL  +42.6     0        +10.7  0        0     78,790     `First full sign-off`_
signoff-top-2          0547a47    ambleside_acct      sign-off PASS  +71.6     0        +10.3  0        0     78,773     `First full sign-off`_
signoff-clean          fc38594    both levels         sign-off PASS  +36.3     0        +7.6   0        0     \-         `First full sign-off`_
signoff-part-3         8277d8b    acct_partition      sign-off PASS  +36.3     0        +7.6   0        0     9,878      `Closure`_
signoff-top-3          8277d8b    ambleside_acct      sign-off PASS  +54.7     0        +11.1  0        0     78,870     `Closure`_
release-1.0            de47c60    both levels         release PASS   +36.3     0        +7.6   0        0     \-         `Release 1.0`_
signoff-branch-1       16a51f1    acct_partition      sign-off FAIL  +57.9     0        +5.3   0        0     9,895      `Top clock plan`_
signoff-branch-1       16a51f1    ambleside_acct      sign-off FAIL  +40.0     0        +9.5   0        0     78,744     `Top clock plan`_
signoff-part-4         90c3a77    acct_partition      sign-off PASS  +53.1     0        +5.5   0        0     9,882      `Top clock plan`_
signoff-top-4          90c3a77    ambleside_acct      sign-off PASS  +54.7     0        +9.9   0        0     78,718     `Top clock plan`_
signoff-top-5          a8175dd    ambleside_acct      sign-off PASS  +58.8     0        +11.7  0        0     78,680     `Top clock plan`_
release-1.1            f7f3a8e    both levels         release PASS   +53.1     0        +5.5   0        0     \-         `Release 1.1`_
eco-B                  \-         ambleside_acct      ECO route      -427.2    -427.2   +12.1  16       0     78,756     `ECO corrected-error limit`_
eco-C                  \-         ambleside_acct      ECO route      -322.9    -322.9   +12.2  41       0     \-         `ECO corrected-error limit`_
eco-1                  d259f70    ambleside_acct      sign-off FAIL  +15.1     0        +11.6  32       0     \-         `ECO corrected-error limit`_
eco-2b                 \-         ambleside_acct      ECO route      -236.2    -236.2   +10.5  25       0     \-         `ECO corrected-error limit`_
eco-3                  6052825    ambleside_acct      sign-off PASS  +11.6     0        +11.7  19       0     78,766     `ECO corrected-error limit`_
eco-4                  \-         ambleside_acct      ECO route      0         0        +12.0  19       0     78,766     `ECO corrected-error limit`_
release-1.2            659f90d    both levels         release PASS   +11.6     0        +5.5   0        0     \-         `Release 1.2`_
speed-trial            dfae50f    acct_partition      placement      +41.7     0        \-     \-       \-    9,447      `Speed grade`_
speed-trial            dfae50f    ambleside_acct      placement      +8.7      0        \-     \-       \-    78,093     `Speed grade`_
speed-1                c72c7e8    acct_partition      sign-off FAIL  +65.6     0        +3.5   0        0     9,821      `Speed grade`_
speed-1                c72c7e8    ambleside_acct      sign-off FAIL  +41.2     0        +11.6  0        0     78,541     `Speed grade`_
spares-1               1a040c7    both levels         sign-off ERROR \-        \-       \-     0        \-    \-         `Speed grade`_
speed-2                2f851e8    acct_partition      sign-off FAIL  +37.5     0        +8.6   0        0     9,847      `Speed grade`_
speed-2b               8f99c2e    acct_partition      power and IR   \-        \-       \-     0        \-    \-         `Speed grade`_
speed-3                67786b7    acct_partition      sign-off OPEN  +40.1     0        +8.0   0        0     9,844      `Speed grade`_
speed-3                67786b7    ambleside_acct      sign-off OPEN  +25.1     0        +12.4  0        0     78,523     `Speed grade`_
speed-4                fc12424    acct_partition      sign-off OPEN  +70.7     0        +7.4   0        0     9,856      `Speed grade`_
speed-4                fc12424    ambleside_acct      sign-off OPEN  +26.5     0        +12.1  0        0     78,535     `Speed grade`_
release-2.0            12ba630    both levels         release FAIL   +70.7     0        +7.4   0        0     \-         `Release 2.0`_
hold-1                 \-         acct_partition      sign-off slack +45.6     0        +4.4   0        0     \-         `Hold repair`_
hold-1                 \-         ambleside_acct      global route   -45.4     -85.9    -22.4  3        \-    \-         `Hold repair`_
hold-2                 \-         ambleside_acct      global route   -27.8     -54.9    -13.6  3        \-    \-         `Hold repair`_
hold-3                 \-         ambleside_acct      global route   -76.4     -78.6    -16.0  7        \-    \-         `Hold repair`_
hold-4                 \-         ambleside_acct      global route   -34.6     -74.6    -28.6  4        \-    \-         `Hold repair`_
hold-5                 \-         ambleside_acct      sign-off slack +42.8     0        +4.0   0        0     \-         `Hold repair`_
hold-6                 \-         ambleside_acct      placement      \-        \-       \-     \-       \-    \-         `Hold repair`_
hold-7                 \-         ambleside_acct      finish         -5.9      -5.9     +5.3   0        0     \-         `Hold repair`_
hold-8                 \-         acct_partition      sign-off slack +96.4     0        +9.2   0        0     \-         `Hold repair`_
hold-8                 \-         ambleside_acct      finish         +6.2      0        +5.2   0        0     \-         `Hold repair`_
hold-9                 \-         ambleside_acct      sign-off slack +49.2     0        +7.8   0        0     \-         `Hold repair`_
hold-final             e12fca6    acct_partition      sign-off OPEN  +96.4     0        +9.2   0        0     9,821      `Hold repair`_
hold-final             e12fca6    ambleside_acct      sign-off OPEN  +49.2     0        +7.8   0        0     78,406     `Hold repair`_
release-2.0b           8f650c0    both levels         release FAIL   +96.4     0        +9.2   0        0     \-         `Release 2.0`_
frozen-extract         0e912ea    both levels         frozen PASS    \-        \-       \-     \-       \-    \-         `Release 2.0.1`_
release-2.0.1          0e912ea    both levels         release PASS   +96.4     0        +9.2   0        0     \-         `Release 2.0.1`_
eco-ff-1               \-         ambleside_acct      ECO route      \-        \-       \-     0        0     78,406     `ECO first failure`_
eco-ff-2               \-         ambleside_acct      ECO route      -47.2     \-       \-     0        0     78,406     `ECO first failure`_
eco-ff-3               \-         ambleside_acct      ECO route      +15.8     0        +40.0  0        0     78,406     `ECO first failure`_
eco-ff-record          e19bced    ambleside_acct      sign-off PASS  +49.2     0        +7.8   0        0     78,406     `ECO first failure`_
release-2.1            689a1a9    both levels         release PASS   +96.4     0        +9.2   0        0     \-         `Release 2.1`_
power-baseline-2.1     689a1a9    both levels         power, 3 loads \-        \-       \-     \-       \-    \-         `Power baseline`_
p30-part-1             84d1382    acct_partition      sign-off FAIL  \-        \-       \-     0        0     \-         `Power recovery trials`_
p30-part-2             7a24f22    acct_partition      sign-off FAIL  +85.5     0        +8.0   0        0     9,897      `Power recovery trials`_
p30-top-1              7a24f22    ambleside_acct      sign-off FAIL  +37.2     0        +7.5   0        0     78,611     `Power recovery trials`_
p30-top-2              755072f    ambleside_acct      sign-off FAIL  -3.8      -3.8     +8.9   0        0     78,611     `Power recovery trials`_
p30-top-3              d9fd782    ambleside_acct      finish, IR     -19.6     -19.6    +10.0  0        0     78,611     `Power recovery trials`_
p30-record             d76a65f    both levels         sign-off PASS  +85.5     0        +8.0   0        0     \-         `Release 3.0`_
release-3.0            d76a65f    both levels         release PASS   +85.5     0        +8.0   0        0     \-         `Release 3.0`_
vt-record              0f5c746    acct_partition      sign-off PASS  +57.4     0        +8.0   0        0     9,897      `Release 3.0.1`_
vt-record              0f5c746    ambleside_acct      sign-off PASS  +33.4     0        +7.5   0        0     78,631     `Release 3.0.1`_
release-3.0.1          847df03    both levels         release PASS   +33.4     0        +7.5   0        0     \-         `Release 3.0.1`_
rect-trial-1           c7134c1    ambleside_acct_rect eco            0         0        +9.9   0        22    \-         `Rectangular top: first trials`_
rect-trial-2           c7134c1    ambleside_acct_rect finish         +0.5      0        +10.1  0        0     78,573     `Rectangular top: first trials`_
rect-record            ecc5f6d    ambleside_acct_rect sign-off PASS  +17.4     0        +9.2   0        0     78,573     `Release 3.1`_
release-3.1            6a92140    all three levels    release PASS   +17.4     0        +7.5   0        0     \-         `Release 3.1`_
inj-before             991fbef    all three levels    gatesim OPEN   \-        \-       \-     \-       \-    \-         `Release 3.2`_
inj-xor                1212d23    acct_partition      sign-off PASS  +55.4     0        +8.6   0        0     10,077     `Release 3.2`_
inj-cancel-1           8d729b3    acct_partition      eco            0 (+76.4) 0        +10.1  0        0     \-         `Release 3.2`_
inj-record             f9536d1    acct_partition      sign-off PASS  +58.8     0        +8.8   0        0     10,005     `Release 3.2`_
inj-record             f9536d1    ambleside_acct      sign-off FAIL  +27.0     0        +11.2  0        0     78,653     `Release 3.2`_
inj-record             f9536d1    ambleside_acct_rect sign-off FAIL  +45.3     0        +7.9   0        0     78,552     `Release 3.2`_
inj-lead               f9536d1    acct_partition      finish         0         0        +10.0  0        0     \-         `Release 3.2`_
inj-lead-38            9b44db5    acct_partition      finish         0 (+49.2) 0        +10.1  0        0     9,936      `Release 3.2`_
release-3.2            9b44db5    all three levels    release PASS   +27.0     0        +7.9   0        0     \-         `Release 3.2`_
====================== ========== =================== ============== ========= ======== ====== ======== ===== ========== ===========================

.. _Trial synthesis: trial_synthesis.rst
.. _Trial placement: trial_placement.rst
.. _Partition back end: partition_route.rst
.. _Top back end: top_route.rst
.. _First full sign-off: signoff_first.rst
.. _RTL freeze: rtl_freeze.rst
.. _Closure: closure.rst
.. _Release 1.0: release_1_0.rst
.. _Top clock plan: top_clock_plan.rst
.. _Release 1.1: release_1_1.rst
.. _ECO corrected-error limit: eco_corr_limit.rst
.. _Release 1.2: release_1_2.rst
.. _Speed grade: speed_1200.rst
.. _Release 2.0: release_2_0.rst
.. _Hold repair: hold_repair.rst
.. _Release 2.0.1: release_2_0_1.rst
.. _ECO first failure: eco_first_fail.rst
.. _Release 2.1: release_2_1.rst
.. _Power baseline: power_baseline.rst
.. _Power recovery trials: power_recovery.rst
.. _Release 3.0: release_3_0.rst
.. _Release 3.0.1: release_3_0_1.rst
.. _`Rectangular top: first trials`: rect_first_trial.rst
.. _Release 3.1: release_3_1.rst
.. _Release 3.2: release_3_2.rst
