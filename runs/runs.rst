Runs
====

.. table:: Flow runs

   ==== ========= ================ ========= ========== ========== ========== ======== ===== ============ ======================
   run  level     stage reached    commit    setup WNS  setup TNS  hold WNS   overflow DRC   utilization  record
   ==== ========= ================ ========= ========== ========== ========== ======== ===== ============ ======================
   1    eq_mf     placed           (1)       +0.028 ns  0          n/a        n/a      n/a   53.4%        placement
   1    savaii_eq placed           (1)       -0.640 ns  -17.1 ns   n/a        n/a      n/a   54.0%        placement
   2    eq_mf     placed           f595bbc   +0.837 ns  0          -0.313 ns  n/a      n/a   53.4%        placement
   2    savaii_eq placed           f595bbc   -0.597 ns  -7.251 ns  -0.217 ns  n/a      n/a   53.1%        placement
   2    eq_mf     trial clock tree f595bbc   +0.738 ns  0          +0.050 ns  n/a      n/a   53.4%        placement
   2    savaii_eq trial clock tree f595bbc   -0.004 ns  -0.004 ns  +0.050 ns  n/a      n/a   53.1%        placement
   3    eq_mf     placed, scan     913010a   +0.465 ns  0          -0.294 ns  n/a      n/a   53.5%        placement
   3    savaii_eq placed, scan     913010a   -0.801 ns  -9.322 ns  -0.150 ns  n/a      n/a   53.2%        placement
   3    savaii_eq placed, scan     eca2109   -0.042 ns  -0.121 ns  -0.150 ns  n/a      n/a   53.2%        placement
   4    eq_mf     global route     0d38722   -0.113 ns  n/a        +0.015 ns  0        n/a   53.4%        route
   5    eq_mf     routed, final    0d38722   -1.41 ns   -27.90 ns  n/a        0        0     n/a          route
   6    eq_mf     routed, sign-off (3)       -1.662 ns  n/a        -0.030 ns  0        0     n/a          partition-closure
   7    eq_mf     global route     (3)       n/a        n/a        n/a        3,690    n/a   n/a          partition-closure
   8    eq_mf     global route     (3)       -2.089 ns  n/a        n/a        0        n/a   n/a          partition-closure
   9    eq_mf     global route     (3)       -1.342 ns  n/a        n/a        0        n/a   n/a          partition-closure
   10   eq_mf     routed, sign-off (3)       met        0          met        0        0     n/a          partition-closure
   11   eq_mf     routed, sign-off (4)       met        0          met        0        0     n/a          partition-closure
   12   eq_mf     detailed route   86185e4   n/a        n/a        n/a        0        136   n/a          partition-closure
   13   eq_mf     routed, sign-off (5)       -0.596 ns  n/a        +0.052 ns  0        0     58.0%        partition-closure
   14   savaii_eq global route     (5)       n/a        n/a        n/a        3,914    n/a   n/a          chip-route
   15   savaii_eq global route     (5)       -6.19 ns   -3,231 ns  n/a        274      n/a   n/a          chip-route
   16   savaii_eq global route     fee2eda   -2.38 ns   -144.4 ns  -1.29 ns   1,539    n/a   52.0%        chip-route
   17   eq_mf     global route     (5)       -1.73 ns   -3.11 ns   n/a        0        n/a   n/a          partition-closure
   18   eq_mf     routed, sign-off fee2eda   -0.252 ns  -0.263 ns  +0.027 ns  0        0     58%          partition-closure
   20   eq_mf     routed, sign-off ca5f4a1   +0.165 ns  0          +0.044 ns  0        0     57.9%        partition-closure
   20   savaii_eq global route     (6)       -2.504 ns  n/a        -1.330 ns  1,989    n/a   n/a          chip-route
   21   savaii_eq global route     (6)       -3.304 ns  -941.9 ns  -0.219 ns  251      n/a   n/a          chip-route
   21   savaii_eq routed, sign-off f4ebaa6   -7.322 ns  -2,591 ns  -0.127 ns  251      6,353 59.0%        chip-route
   22a  savaii_eq global route     (7)       n/a        n/a        n/a        3,912    n/a   n/a          chip-route
   22b  savaii_eq global placement (7)       n/a        n/a        n/a        n/a      n/a   n/a          chip-route
   22d  savaii_eq clock tree       (7)       -1.518 ns  -112.9 ns  +0.048 ns  58 (8)   n/a   n/a          chip-route
   22   savaii_eq global route     db8b2fa   -0.430 ns  n/a        -1.236 ns  83       n/a   n/a          chip-route
   22   savaii_eq routed, sign-off db8b2fa   -2.759 ns  -52.23 ns  -1.061 ns  83       137   58.0%        chip-route
   23   savaii_eq global route     02d9975   n/a        n/a        n/a        152      n/a   n/a          chip-route
   23   savaii_eq routed, sign-off 02d9975   -1.013 ns  -31.11 ns  -1.211 ns  152      27    58.2%        chip-route
   24   eq_mf     routed, sign-off ea67ced   +0.262 ns  0          +0.048 ns  0        0     58.1%        closure
   24   savaii_eq routed repair    cd04ad4   -1.595 ns  n/a        n/a        192      n/a   n/a          closure (9)
   25   savaii_eq routed repair    2b84574   -1.559 ns  n/a        n/a        191      n/a   n/a          closure (9)
   25   eq_mf     routed, sign-off 2b84574   +0.262 ns  0          +0.048 ns  0        0     58.1%        closure
   26   savaii_eq routed repair    2b84574   -2.754 ns  -340.9 ns  n/a        n/a      0     n/a          closure (10)
   27   eq_mf     routed, sign-off 8ee87ac   +0.258 ns  0          +0.048 ns  0        0     58.1%        closure (11)
   28   savaii_eq routed repair    eab4759   -4.414 ns  -726.6 ns  n/a        n/a      0     n/a          closure (10)
   ECO  eq_mf     routed, sign-off 242797f   +0.109 ns  0          +0.047 ns  0        0     58.5%        closure (12)
   29   savaii_eq routed, sign-off 03a155a   -1.850 ns  -213.6 ns  -0.894 ns  n/a      0     59.1%        closure (13)
   30   savaii_eq global route     (14)      -3.305 ns  -243.1 ns  n/a        n/a      n/a   n/a          closure (14)
   31   savaii_eq global route     e8640b3   -1.007 ns  -204.6 ns  n/a        n/a      n/a   n/a          closure (14)
   32   eq_mf     global route     (15)      -0.440 ns  -1.9 ns    n/a        n/a      n/a   n/a          closure (15)
   33   savaii_eq global route     c50f526   -0.765 ns  -179.0 ns  n/a        n/a      n/a   n/a          closure (16)
   34   savaii_eq global route     (16)      -1.700 ns  -263.0 ns  n/a        n/a      n/a   n/a          closure (16)
   ECO  eq_mf     routed, sign-off 2dbe08f   +0.185 ns  0          +0.054 ns  0        0     n/a          closure (17)
   35   eq_mf     routed, sign-off a2d6a08   +0.258 ns  0          +0.048 ns  0        0     58.1%        closure (18)
   ECO  eq_mf     routed, sign-off a2d6a08   +0.185 ns  0          +0.054 ns  0        0     58.5%        closure (18)
   35   savaii_eq routed, sign-off 644bcb0   -0.541 ns  -2.715 ns  -0.404 ns  n/a      0     77.5%        closure (18)
   ECO  savaii_eq routed, sign-off 644bcb0   -0.541 ns  -2.715 ns  -0.404 ns  n/a      6,144 77.5%        closure (18)
   36   savaii_eq global route     (19)      -2.570 ns  -333.5 ns  n/a        n/a      n/a   n/a          closure (19)
   37   savaii_eq clock tree       (19)      n/a        n/a        n/a        n/a      n/a   n/a          closure (19)
   38   eq_mf     routed, sign-off 92c60e5   +0.258 ns  0          +0.048 ns  0        0     58.1%        closure (21)
   ECO  eq_mf     routed, sign-off 92c60e5   +0.185 ns  0          +0.054 ns  0        0     58.5%        closure (21)
   38   savaii_eq routed, sign-off 92c60e5   -0.541 ns  -2.715 ns  -0.404 ns  n/a      0     77.5%        closure (21)
   ECO  savaii_eq routed, sign-off 92c60e5   -0.541 ns  -2.715 ns  -0.404 ns  n/a      0     77.5%        closure (21)
   39   savaii_eq routed repair    (20)      -0.732 ns  -17.19 ns  +0.050 ns  n/a      n/a   n/a          closure (20)
   40   savaii_eq routed repair    (20)      +0.059 ns  0          +0.044 ns  n/a      n/a   n/a          closure (20)
   40   savaii_eq routed, final    (20)      -0.057 ns  -0.057 ns  +0.022 ns  n/a      (22)  n/a          closure (20)
   41   savaii_eq routed repair    (20)      n/a        n/a        n/a        n/a      n/a   n/a          closure (20)
   42   savaii_eq routed repair    (20)      +0.058 ns  0          +0.022 ns  n/a      n/a   n/a          closure (20)
   43   eq_mf     routed, sign-off 82ed8c4   +0.258 ns  0          +0.048 ns  0        0     58.1%        closure (23)
   ECO  eq_mf     routed, sign-off 82ed8c4   +0.185 ns  0          +0.054 ns  0        0     58.5%        closure (23)
   43   savaii_eq routed, sign-off 82ed8c4   +0.058 ns  0          +0.032 ns  n/a      0     77.6%        closure (23)
   ECO  savaii_eq routed, sign-off 82ed8c4   +0.058 ns  0          +0.032 ns  n/a      0     77.6%        closure (23)
   44   savaii_eq clock tree       (24)      -0.354 ns  -6.0 ns    n/a        n/a      n/a   n/a          closure (24)
   44   savaii_eq global route     (24)      -0.447 ns  -52.6 ns   -2.480 ns  211      n/a   n/a          closure (24)
   45   eq_mf     routed, sign-off f38878a   +0.258 ns  0          +0.048 ns  0        0     58.1%        closure (25)
   ECO  eq_mf     routed, sign-off f38878a   +0.185 ns  0          +0.054 ns  0        0     58.5%        closure (25)
   45   savaii_eq routed, sign-off f38878a   +0.058 ns  0          +0.032 ns  n/a      0     77.6%        closure (25)
   ECO  savaii_eq routed, sign-off f38878a   +0.058 ns  0          +0.032 ns  n/a      0     77.6%        closure (25)
   46   eq_mf     clock tree       (26)      +0.012 ns  0          +0.080 ns  n/a      n/a   n/a          closure (26)
   46   eq_mf     global route     (26)      -0.094 ns  -0.1 ns    +0.080 ns  0        n/a   n/a          closure (26)
   46   eq_mf     routed repair    (26)      +0.291 ns  0          n/a        n/a      0     n/a          closure (26)
   46b  eq_mf     global route     (26)      -0.126 ns  -0.2 ns    +0.080 ns  0        n/a   n/a          closure (26)
   46b  eq_mf     routed repair    (26)      +0.302 ns  0          n/a        n/a      0     n/a          closure (26)
   47   savaii_eq clock tree       (27)      -0.217 ns  -4.2 ns    -3.305 ns  n/a      n/a   n/a          closure (27)
   47   savaii_eq global route     (27)      -0.540 ns  -99.6 ns   -3.077 ns  204      n/a   n/a          closure (27)
   48   eq_mf     routed repair    (28)      -0.619 ns  -3.3 ns    n/a        n/a      n/a   n/a          closure (28)
   48b  eq_mf     routed repair    (28)      +0.295 ns  0          +0.033 ns  n/a      n/a   n/a          closure (28)
   49   eq_mf     routed, sign-off 14b0383   +0.270 ns  0          +0.049 ns  0        0     58.3%        closure (29)
   50   eq_mf     routed, sign-off e539ec1   +0.234 ns  0          +0.040 ns  0        0     58.4%        closure (30)
   ECO  eq_mf     routed, sign-off e539ec1   +0.175 ns  0          +0.050 ns  0        0     n/a          closure (30)
   50   savaii_eq routed, sign-off e539ec1   +0.094 ns  0          +0.045 ns  n/a      0     n/a          closure (30)
   ECO  savaii_eq routed, sign-off e539ec1   +0.094 ns  0          -0.023 ns  n/a      0     n/a          closure (30)
   51   savaii_eq routed clock     (31)      -3.329 ns  -202.2 ns  n/a        n/a      n/a   n/a          closure (31)
   52   eq_mf     routed, sign-off (32)      +0.199 ns  0          +0.040 ns  0        0     58.4%        closure (32)
   53   eq_mf     stopped          3a66809   n/a        n/a        n/a        n/a      n/a   n/a          closure (33)
   54   savaii_eq global route     (34)      -1.528 ns  -207.1 ns  n/a        n/a      n/a   n/a          closure (34)
   55   eq_mf     routed, sign-off b4859d8   +0.199 ns  0          +0.040 ns  0        0     58.4%        closure (35)
   ECO  eq_mf     routed, sign-off b4859d8   +0.160 ns  0          +0.052 ns  0        0     n/a          closure (35)
   55   savaii_eq routed, sign-off 21a8dcf   -0.014 ns  -0.014 ns  +0.036 ns  n/a      0     n/a          closure (35)
   ECO  savaii_eq routed, sign-off 21a8dcf   -0.014 ns  -0.014 ns  +0.036 ns  n/a      0     n/a          closure (35)
   56   savaii_eq useful skew      (36)      -0.049 ns  -0.049 ns  n/a        n/a      n/a   n/a          closure (36)
   57   eq_mf     routed, sign-off 8119511   +0.199 ns  0          +0.040 ns  0        0     58.4%        closure (37)
   ECO  eq_mf     routed, sign-off 8119511   +0.160 ns  0          +0.052 ns  0        0     n/a          closure (37)
   57   savaii_eq routed, sign-off 8119511   +0.096 ns  0          +0.018 ns  n/a      0     n/a          closure (37)
   ECO  savaii_eq routed, sign-off 8119511   +0.096 ns  0          +0.018 ns  n/a      0     n/a          closure (37)
   58   savaii_eq clock tree       (38)      -0.342 ns  -12.2 ns   -3.776 ns  n/a      n/a   n/a          closure (38)
   58   savaii_eq global route     (38)      -0.878 ns  -91.9 ns   -3.533 ns  n/a      n/a   n/a          closure (38)
   58   savaii_eq routed, sign-off (38)      -0.178 ns  -0.318 ns  +0.035 ns  n/a      0     n/a          closure (38)
   58b  savaii_eq routed, final    (39)      -0.030 ns  -0.1 ns    n/a        n/a      n/a   n/a          closure (38)
   58c  savaii_eq routed, sign-off (40)      -0.067 ns  -0.086 ns  n/a        n/a      n/a   n/a          closure (38)
   58d  savaii_eq routed clock     (41)      n/a        n/a        n/a        n/a      n/a   n/a          closure (41)
   59   eq_mf     routed, sign-off 2767dcf   +0.199 ns  0          +0.040 ns  0        0     58.4%        closure (42)
   ECO  eq_mf     routed, sign-off 2767dcf   +0.160 ns  0          +0.052 ns  0        0     n/a          closure (42)
   59   savaii_eq clock tree       2767dcf   -0.472 ns  -24.8 ns   -3.511 ns  n/a      n/a   n/a          closure (42)
   59   savaii_eq global route     2767dcf   -0.922 ns  -171.3 ns  -3.569 ns  n/a      n/a   n/a          closure (42)
   59t  savaii_eq global route     2767dcf   -0.922 ns  -171.3 ns  -3.569 ns  n/a      n/a   n/a          closure (42)
   60   eq_mf     routed, sign-off 7c143fc   +0.318 ns  0          +0.036 ns  0        0     n/a          closure (43)
   ECO  eq_mf     routed, sign-off 7c143fc   +0.145 ns  0          +0.017 ns  0        0     n/a          closure (43)
   60   savaii_eq clock tree       7c143fc   -0.472 ns  -24.8 ns   -3.511 ns  n/a      n/a   n/a          closure (43)
   60   savaii_eq global route     7c143fc   -0.922 ns  -171.3 ns  -3.569 ns  n/a      n/a   n/a          closure (43)
   60   savaii_eq routed clock     7c143fc   -6.004 ns  -1386.9 ns n/a        n/a      n/a   n/a          closure (43)
   60e  eq_mf     ECO, sign-off    (44)      +0.141 ns  0          +0.018 ns  0        0     n/a          closure (43)
   61   eq_mf     routed, sign-off (45)      +0.273 ns  0          +0.072 ns  0        0     n/a          closure (45)
   61   savaii_eq placement        (45)      -4.240 ns  -110.4 ns  n/a        n/a      n/a   75%          closure (45)
   61   savaii_eq clock tree       (45)      -5.559 ns  -288.4 ns  -2.349 ns  n/a      n/a   n/a          closure (45)
   61   savaii_eq global route     (45)      -5.983 ns  -994.7 ns  n/a        1638     n/a   n/a          closure (45)
   61   eq_mf     ECO, sign-off    (45)      +0.237 ns  0          +0.069 ns  0        0     n/a          closure (45)
   61f  savaii_eq global place     (46)      n/a        n/a        n/a        n/a      n/a   n/a          closure (45)
   61e  savaii_eq placement        a1defbc   -0.416 ns  -7.5 ns    n/a        n/a      n/a   n/a          closure (45)
   61e  savaii_eq clock tree       a1defbc   -0.313 ns  -7.8 ns    -2.676 ns  n/a      n/a   n/a          closure (45)
   61e  savaii_eq global route     a1defbc   -3.055 ns  -143.1 ns  -2.143 ns  279      n/a   n/a          closure (45)
   62a  savaii_eq placement        (47)      -0.418 ns  -6.2 ns    n/a        n/a      n/a   n/a          closure (47)
   62a  savaii_eq clock tree       (47)      -0.424 ns  -15.7 ns   -2.568 ns  n/a      n/a   n/a          closure (47)
   62a  savaii_eq global route     (47)      -1.158 ns  -158.5 ns  -2.294 ns  113      n/a   n/a          closure (47)
   62   eq_mf     routed, sign-off (48)      +0.273 ns  0          +0.072 ns  0        0     n/a          closure (47)
   62   eq_mf     ECO, sign-off    (48)      +0.238 ns  0          +0.069 ns  0        0     n/a          closure (47)
   62   savaii_eq placement        (48)      -0.418 ns  -6.2 ns    n/a        n/a      n/a   n/a          closure (47)
   62   savaii_eq clock tree       (48)      -0.424 ns  -15.7 ns   -2.568 ns  n/a      n/a   n/a          closure (47)
   62   savaii_eq global route     (48)      -1.158 ns  -158.5 ns  -2.294 ns  113      n/a   n/a          closure (47)
   62   savaii_eq detailed route   (49)      n/a        n/a        n/a        n/a      n/a   n/a          closure (49)
   63   savaii_eq clock tree       (50)      -0.424 ns  -16.6 ns   -2.568 ns  n/a      n/a   n/a          closure (49)
   63   savaii_eq global route     (50)      -0.454 ns  -35.7 ns   -2.288 ns  116      n/a   n/a          closure (49)
   63   savaii_eq detailed route   (50)      -1.486 ns  -36.7 ns   n/a        n/a      0     n/a          closure (49)
   64   eq_mf     global route     (51)      -0.159 ns  -7.8 ns    n/a        n/a      n/a   n/a          closure (51)
   64   eq_mf     routed, views    (51)      +0.618 ns  0          n/a        n/a      n/a   n/a          closure (51)
   65   eq_mf     routed, sign-off (52)      +0.580 ns  0          +0.053 ns  0        0     58%          closure (51)
   65   eq_mf     ECO, sign-off    (52)      +0.042 ns  0          +0.055 ns  0        0     n/a          closure (51)
   65   savaii_eq clock tree       (52)      -0.467 ns  -20.2 ns   -1.836 ns  n/a      n/a   n/a          closure (51)
   65   savaii_eq global route     (52)      -0.392 ns  -34.9 ns   -1.893 ns  0        n/a   n/a          closure (51)
   65   savaii_eq detailed route   (52)      -0.188 ns  -0.609 ns  n/a        n/a      0     n/a          closure (51)
   65   savaii_eq routed, sign-off (52)      +0.118 ns  0          +0.019 ns  0        0     58.5%        closure (51)
   66   savaii_eq routed, sign-off (53)      +0.108 ns  0          -0.232 ns  0        0     n/a          closure (51)
   67   savaii_eq routed, sign-off (54)      +0.114 ns  0          -0.071 ns  0        0     n/a          closure (51)
   68   eq_mf     routed, sign-off (55)      +0.580 ns  0          +0.053 ns  0        0     n/a          closure (55)
   68   eq_mf     ECO, sign-off    (55)      +0.042 ns  0          +0.055 ns  0        0     n/a          closure (55)
   68   savaii_eq routed, sign-off (55)      +0.115 ns  0          +0.052 ns  0        n/a   n/a          closure (55)
   69   eq_mf     routed, sign-off 5546fbc   +0.580 ns  0          +0.053 ns  0        0     n/a          closure (56)
   69   eq_mf     ECO, sign-off    5546fbc   +0.042 ns  0          +0.055 ns  0        0     n/a          closure (56)
   69   savaii_eq routed, sign-off 5546fbc   +0.115 ns  0          +0.052 ns  0        0     58.5%        closure (56)
   ==== ========= ================ ========= ========== ========== ========== ======== ===== ============ ======================

(1) RTL from the working tree before commit f595bbc, without the DFE's timing
fixes. Setup is at the slow corner and hold at the fast one, with placement
parasitics, and with global-route parasitics for run 4 (on the unstitched
placement). Run 5 is the flow's own final report with both corners in one
session (stitched placement); its DRC count is the router's, and no sign-off
DRC has finished yet. From run 6 on, setup, TNS and hold of a sign-off run are
sign-off's own (setup at slow, hold at fast, worst over both modes), those of
a global route the flow's report with both corners loaded, and DRC counts are
the router's. (3) Working trees between commits 5cda415 and 86185e4. (4)
Commit 86185e4 without the macro lift of run 12. (5) Working trees after
commit 86185e4. Run 13's partition configuration differs from commit fee2eda
only in the rows beside the macros' sides, runs 14 and 15 had the earlier chip
floorplans of the record and read the trial views of the partition's tree
stage, and run 16, at fee2eda, read the routed views of run 13. (6) Working
trees after commit ca5f4a1, on partition run 20's views; run 20's figures are
the flow's own with both corners loaded, run 21's are read one corner a
session (``make route-timing-savaii_eq``). Run 21's sign-off row counts the kit
deck's DRC markers; its detailed routing stopped after the first iteration
with 34,708 router violations. (7) Working trees between commits e1ef32f and
db8b2fa: 22a and 22b are placements that were not taken, 22d the clock tree
of the last placement with sg13g2_buf_16 in the tree, read one corner a
session. (8) Global routes of that database alone, at the capacities that
run 22 then used. The hold figures of runs 22 and 23 are shift mode's at fast, from RX_D;
functional hold is met at every corner. Runs 22 and 23 used ``make
NUM_CORES=8`` throughout. (9) Cut off with the session before sign-off; the figure is
the flow's own log line, global route repair for run 25. (10) Stopped in the
routed repair, so no sign-off ran; setup is sign-off's extraction of the
routed chip read ahead of the repair, one corner a session. (11) Partition
runs 26 and 27 ran the finishing stages again on run 25's routed database
(slew pass after hold repair, partition fill); run 27 is the partition that
``signoff run --release`` passed. (12) The tap-window ECO on a byte copy of
partition run 25's final database, in the patched tree; its utilization is
the stage's own report. (13) Run 26's routed database carried through the
routed repair and finishing of commit 03a155a on partition run 27's views,
with ``make NUM_CORES=8``; its fill was run by hand as commit 34c4b95 runs it,
and its hold figure is shift mode's at fast, as for runs 22 and 23. (14) Run 30
is commit 03a155a with the later tree nodes for early clock gates alone, run
31 adds the Booth mapping (commit e8640b3); both at ``NUM_CORES=4``, and the
figures are the global-route repair's own (ending TNS). Run 31 was then
routed further. (15) Trial of the partition's strip script with tree nodes in
place of strip buffers on clock nets, on run 27's tree; not taken, figures with
placement parasitics. (16) Run 31's placement with repeaters on long leaf
clock nets; run 34, a working tree after commit c2cd729 that grouped the
loads by side, was stopped in its global-route repair. (17) The tap-window ECO on
partition run 27, the signed-off partition, with the bench of commit 2dbe08f;
sign-off's figures.
(18) The release checkout: both levels and both ECO levels from empty
build folders, sign-off's figures; the chip's hold figure is shift mode's at
slow, its utilization sign-off's own figure, and its routed repair was
finished by hand after commit 644bcb0 (closure, "Release checkout, run 35"). The chip ECO's DRC count is sign-off's metal1_pin_Offgrid
markers, read with the partition checked flat.
(19) Trials on run 35's floorplan in a working tree, ``make NUM_CORES=4
grt-savaii_eq``: run 36 with a buffer beside each SRAM output with distant
loads (the global-route repair's own figures, ending TNS), run 37 with the
test clock muxes fed from earlier tree nodes, stopped after its tree; neither
taken.
(20) Trials on copies of run 35's routed chip in a working tree, pass by
pass, judged by ``signoff run --only slack,clocks,electrical`` on the
unfilled routed database (closure, "Routed repair passes, trial runs 39 and
40"): run 39 repaired shift-mode hold with repair_timing and was not taken;
run 40 is the pass sequence of commit 7be3da1, whose hold figure is the worst
over both modes.
(22) DRC checked the partition flat, for want of its sign-off in the trial's
build folder: only the 6,144 off-grid shapes of the kit's SRAM cells inside
it were marked.
(21) ``make signoff`` once from a clean clone, every level and both ECO
levels, sign-off's figures (closure, "Full sign-off from a clean checkout,
run 38"); the chip's databases equal run 35's byte for byte.
(23) ``make signoff`` once from a clean clone of commit 82ed8c4, sign-off's
figures; the chip's hold figure is the worst over both modes and all corners
(shift mode at fast), and the partition's databases equal run 38's byte for
byte (closure, "Full sign-off from a clean checkout, run 43").
(24) Trial of the chip's regional clock trunks and the slew pass's load rules
on run 35's placement in a working tree, with the switches of commit 32ff91a
on and GATE_EARLY_LIMIT at 0.1 (closure, "Chip clock tree by regions, trial
run 44");
the figures are the flow's own repair lines, ending TNS, and the global
route's overflow.
(25) ``make signoff`` once from a clean clone of commit f38878a, sign-off's
figures; all four final databases equal run 43's byte for byte (closure,
"Full sign-off at commit f38878a, run 45").
(26) Trial of clock latency padding (CLOCK_BALANCE) on run 43's partition
placement in a working tree, the tree stage of run 46 and the routing stages
with the pass once more after the strip buffers in run 46b (closure, "Clock
latency padding, trial runs 46 and 47"); the figures are the flow's own
repair lines (routed: the setup line after the last repair pass, 0 routing
violations).
(27) The same pass at the chip with CLOCK_TRUNKS=1 and GATE_EARLY_LIMIT=0.1,
on run 35's placement with run 43's partition views; the hold figures are
the stages' own, dominated by the output unit's divided clock.
(28) Trial of clock latency padding on the routed database
(flow/eq_mf/clock_routed.tcl) on trial run 46b's routed database in a
working tree; 48 before the fixed target and the fence rule, 48b after
(closure, "Clock latency padding on the routed database, trial runs 48 to
52"); the figures are the flow's own lines after the last repair pass.
(29) ``make signoff`` from a clean clone of commit 14b0383 (CLOCK_BALANCE on
at eq_mf), stopped after the partition's items; sign-off's figures; the
tap-window ECO stopped with RSZ-3006 (same record).
(30) ``make signoff`` from a clean clone of commit e539ec1 (CLOCK_BALANCE
and CLOCK_BALANCE_ROUTED on at eq_mf); sign-off's figures (same record).
(31) Trial of the routed padding at the chip on run 45's chip database,
stopped before the routed setup repair; the setup figure is that repair's
starting line (same record).
(32) The partition of run 50 from its detailed route on, with the load pass
after the antenna stage, in a working tree at commit e539ec1; sign-off's
figures, SIGNOFF PASS with runs/signoff.csv's eq_mf power taken from run 50
(same record).
(33) ``make signoff`` from a clean clone of commit 3a66809 (padding on at
eq_mf by default), stopped during the partition's build when trial run 54
showed that its chip tree stage would stop (closure, "Padding in the default
flow, runs 53 to 55").
(34) Trial of the chip's tree stage and global route of commit 3a66809, then
with commit b4859d8's cts.tcl, on run 50's placement and partition views in
a working tree; the figures are the global route's own repair line (same
record).
(35) ``make signoff`` from a clean clone of commit b4859d8, stopped when the
chip's last setup pass stopped with RSZ-0074, then resumed in the same build
at commit 21a8dcf, which reran the chip's routed repair chain and every
sign-off item; sign-off's figures (same record).
(36) Trial of commit 8119511's useful-skew stage and load pass in a working
tree on copies of run 55's chip databases; the figures are an extraction of
the useful-skew stage's routed database (closure, "Margins after the last
passes, trial run 56 and run 57").
(37) ``make signoff`` from a clean clone of commit 8119511 with an empty
build folder, run through without a stop; sign-off's figures (same record).
(38) Trial of the padded chip tree of commit 8e63bac, without its
test-clock stage and launch-side useful skew, with the switches on, in a
working tree on copies of run 57's placement and partition views, from the
tree stage to the final database; the tree stage's and global route's
figures are their repair lines (setup, then hold at fast), the routed ones
sign-off's (closure, "Chip clock latency padding with the partition and the
SRAMs, trial runs 58 to 58c").
(39) Trial run 58's routed database from its setup repair on, with the
launch-side useful skew; the figure is the final stage's setup pass line
(same record).
(40) Trial run 58's routed database after its routed padding sessions, with
commit 8e63bac's test-clock stage and every later stage; ``signoff run
--only slack,clocks,electrical`` (same record).
(41) Trial of commit 2767dcf's test-clock stage on trial run 58c's routed
database after its padding sessions (5_2_route_clock2), 4 threads; its
figures are the stage's lines and the registers' shift-mode insertion on its
extraction (closure, "The eighth attempt: the product sample's own select
and earlier test clocks, trial run 58d and run 59").
(42) ``make signoff`` from a clean clone of commit 2767dcf with an empty
build folder, started at 13:18 and stopped by hand at 17:07 in the chip's
routed load and slew repair (5_2_eco_design), not converging; the partition's rows are sign-off's, the chip's
its repair lines (setup, then hold at fast). Run 59t: the chip alone at the
same commit with 6 threads on run 57's partition, stopped in detailed
routing (same record).
(43) ``make signoff`` from a clean clone of commit 7c143fc with an empty
build folder, started at 17:29 and not completed; the partition's rows are
sign-off's (the ECO's ended SIGNOFF FAIL on one load, u_window.window_first[2]
at 304.1 fF against 300 fF), the chip's its repair lines, the last the routed
setup repair's starting line after the padding sessions (closure, "Run 60
and trial run 60e: the resized cells legalized, and a register over its load
limit").
(44) Commit 81fda99's flow/eco_design.tcl on a copy of run 60's ECO database,
the ECO's finishing chain from 5_2_route_drt with 6 threads, then ``signoff
run signoff/eq_mf_eco.toml -j 4`` in a copy of the patched tree: SIGNOFF PASS,
29 checks (same record).
(45) ``make signoff`` from a clean clone of commit afc63ac with an empty
build folder, started at 07:09, the clone advanced to commit 8048992 before
the chip's synthesis (the partition's keys unchanged); the chip stopped by
hand in the global route's repair, the eq_mf sign-off run again by hand after
runs/signoff.csv took the new bench figure. The chip's rows are its repair
lines (setup, then hold at fast) and the global route's overflow
(closure, "Run 61: the four defects' RTL, with the padded tree off again").
(46) Run 61's chip with a global-placement fence for the receive unit; GPL-0305
(same record).
(47) Commit 97e8bd5 with the tap loader in the estimator's fence (the
fences.tcl of commit 7b0dbf3), on trial run 61e's synthesis and run 61's
partition views, ``NUM_CORES=7``; stopped in the global route's hold repair
(closure, "Run 62: the tap loader fenced, and the ECO's frozen cells kept").
(48) ``make views-eq_mf NUM_CORES=8`` from a clean clone of commit 97e8bd5
with an empty build folder, then ``SIGNOFF_ARGS=--record make signoff`` in
the same clone advanced to commit fc01f4a; the ECO's sign-off run again by
hand without its stale pending row (same record). The chip's rows are its
repair lines; it was still being routed when they were written.
(49) Run 62's chip, routed from its global route database with
``make final-savaii_eq NUM_CORES=8``: in run 62 the detailed router read
43,462 and 31,737 violations after its 0th and 1st iterations, and the run
ended in the 2nd; started again in a clean clone of commit
c67b704 (keys unchanged), it was stopped at 80% of the 0th iteration
(closure, "Run 63: clock repeaters by load group").
(50) ``make final-savaii_eq NUM_CORES=8`` in a clean clone of commit c67b704
with the tree stage of commit 75cc789, on copies of run 62's partition and
of its chip up to placement (keys unchanged), and from the routed repair on
with commit 408c4da. The detailed route row's setup is the routed
extraction's at slow, read ahead of the routed repair (same record).
(51) ``SIGNOFF_ARGS=--record make signoff`` from a clean clone of commit
9565b24 with an empty build folder, started at 23:23 and stopped at about
01:00 in its second wave; the rows are the partition's repair lines and its
routed extraction (closure, "Runs 64 to 66: both levels of the mended RTL
laid out again").
(52) The same command from a clean clone of commit 9be7e80 with an empty
build folder on 15 cores, started at 06:13, the clone advanced to commits
1e9822b and 938c836 (sign-off configuration only) during the run. The chip's
detailed route row is the routed extraction's at slow ahead of the routed
repair, and its sign-off row the chip's SIGNOFF FAIL on the shift-mode port
skew (same record).
(53) ``SIGNOFF_ARGS=--record make signoff`` in run 65's clone advanced to
commit 7371890, started at 08:50; the keys kept the partition and the chip
up to detailed routing. SIGNOFF FAIL on hold (the row's figure, shift mode
at fast) and on the shift-mode port skew (same record).
(54) The same clone advanced to commit 7c489b8, started at 10:42; SIGNOFF
FAIL on shift-mode hold (the row's figure, at fast); the chip ECO and the
last wave were not completed (closure, "Run 67").
(55) ``SIGNOFF_ARGS=--record make signoff`` from a clean clone of commit
e184d24 with an empty build folder on 15 cores, started at 01:16; the chip's
flow ended at 06:09. The chip's sign-off row gives its slack check (42 of
42 passed; hold is shift mode at fast), whose DRC, RTL, mutant, goal and
record checks had not ended when this was recorded, nor the chip ECO's
sign-off (closure, "Run 68").
(56) ``SIGNOFF_ARGS=--record make signoff`` from a clean clone of commit
5546fbc with an empty build folder on 15 cores, started at 08:32 and ended
at 11:10 (partition views 37 minutes, chip flow 90 minutes, chip sign-off
27 minutes). eq_mf and its ECO SIGNOFF PASS; the chip and the chip ECO
SIGNOFF OPEN on their signoff/pending rows alone; hold is shift mode at
fast. These are the chip rows of runs/signoff.csv (closure, "Run 69").

.. table:: Model and bench runs

   ========================== =========== ================================================ ======================
   run                        commit      result                                           record
   ========================== =========== ================================================ ======================
   model, MU 0xA8DB           (2)         feedback LMS diverged in every case              model-step-sizes
   model, MU 0xDCDB           (2)         mse_step_db 1.19 dB preecho, 1.26 dB sync        model-step-sizes
   model, acquisition rule    6017448+    mse_step_db 0.80 dB preecho, 0.75 dB sync        model-step-sizes
   model, LANES 8             (2)         mse_step_db 1.00 dB preecho (1.0024)             model-step-sizes
   model, swap steps          ed002b9 (3) worst swap 5.53 dB, 308 of 1,689 over 1.0 dB         model-swap-steps
   model, swap steps          ed002b9     worst swap 1.71 dB, 168 of 1,689 over 1.0 dB         model-swap-steps
   model, preecho 22 fields   eb6de11     mse_step_db 1.08 dB (1.67 dB without the term)   model-swap-steps
   model, ISI by source       e9ffe8e     pre-echo ISI 55 to 75% of P, x1.18 to 1.23 after  model-swap-steps
   chip bench, first          (2)         zeros after the first swap in all runs           chip-bench-first
   signoff bench              f595bbc     15 of 15 items, msym_per_s 11.4, mse 0.799 dB    chip-bench-first
   signoff mutants, chip      f595bbc     passed, 3 of 30 and 4 of 20 survivors, 161 s     (below)
   ========================== =========== ================================================ ======================

(2) Working tree during the session that wrote the model and RTL, not a commit.
(3) ``model/swap_steps.py`` of ed002b9, its sidelobe table set to zero as before 16a789b.
