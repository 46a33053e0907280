Runs
====

One line for each run that decided something. Setup and hold are func at
ss unless stated; overflow is in global-route tracks.

===  ========  ===========  =========  ========  =========  ========  =====  ==========================
Run  Commit    Stage        WNS (ns)   TNS (ns)  Hold (ns)  Overflow  DRC    Cells, area
===  ========  ===========  =========  ========  =========  ========  =====  ==========================
1    52acdca   synthesis                                                     79,997 cells at S = 48
2    6c727cb   bench                                                         ten runs pass; mutants
                                                                             23 of 30
3    f31419a   placement    -1.94      -466                 7,324            54.7% utilization
3    (RTL)     placement    -4.26                                            timer copies, rejected
3    6da1c43   placement    -2.76      -254      +0.19      11,815           190 um band, fences
4    6da1c43   clock tree   +0.050               +0.10 ff   0                insertion 8.03, skew 3.47
4    6da1c43   route        -1.344     -343      -0.214     12,034    0      9,934 diodes
5    6da1c43   sign-off     -1.11      -263      -0.53 sh                     not signed off
6    32bfb7e   clock tree   +0.076               +0.10 ff   6,820            insertion 4.83, skew 0.37
6    32bfb7e   route        -0.991     -69.1     +0.286     6,693     0      own trees, ECO after
6    32bfb7e   final        -0.042     -0.063    +0.426               0      two ECO rounds
7    (flow)    final        +0.038     0         +0.390               0      ECO margin 0.05 ns
8    (flow)    final        -0.290     -3.47     +0.300               0      platform LEFs, port buffers
9    274065a   final        -0.241     -0.517    +0.399     6,842     0      trunk at its points
9    274065a   sign-off     -0.293     -0.43     met                         not signed off
11   (flow)    placement    -3.42      -523      +0.226     0                bank fences in open strips
11   (flow)    route                                                         stopped at 212,937 DRC
12   (flow)    placement    -2.37      -372      +0.188     10,716           fences only
13   (flow)    clock tree   +0.242               +0.10 ff   21,005           insertion 4.82, skew 0.45
13   (flow)    route                                                  529    stopped, not converging
14   (flow)    placement    -1.99      -166      +0.319     1,297            write fences only
14   (flow)    clock tree   +0.244               +0.10 ff   3,159            insertion 4.61, skew 0.44
14   (flow)    ECO          -2.329     -19.6     +0.241               0      stopped
15   (flow)    final        +0.040     0         +0.238     5,606     0      no fences; spread 0.257
16   (flow)    final        -0.871     -3.22     +0.402     5,556     0      pad chains of run 9
17   e39fda0   final        +0.041     0         +0.403     5,556     0      four ECO rounds, release
17   e39fda0   sign-off     -0.190     -0.80     met                         groups, not signed off
17   794fc6f   release      -0.190     -0.80     +0.061               1      clean checkout, SIGNOFF FAIL
17   (flow)    final        -0.190     -0.803    +0.331                      re-timed on sign-off's extraction
18   06e0045   clock tree   +0.071               +0.10 ff   6,280            gate clones, ins. 4.18 est.
18   06e0045   final        -0.165     -0.358    +0.333               0      ins. 4.749, spread 0.358
19   afc5bca   placement    -0.238     -2.98     +0.259     3,337            RTL 9dd5b77
19   afc5bca   ECO                                                           stopped, diverged to -2.73
20   37322b1   after scan   +0.506     0         +0.037 ff  3,737            read regs at banks, reset
20   37322b1   final        +0.061     0         +0.110     8,104     0      ins. 4.603, skew 0.367
20   37322b1   sign-off     +0.060     0         +0.055               3      --record, SIGNOFF FAIL
21   5a0985a   final        -0.376     -0.725    +0.225     8,121     0      ins. 4.594, 62 slew pins
22   acec8a6   final        -1.154     -1.154    +0.275               0      last ECO round diverged
23   (flow)    route        -1.475     -189                 10,504    0      long-net rule at 345 um
24   (flow)    route        -0.831     -12.0     -0.097     12,823    0      capacitance x1.5
24   (flow)    ECO          -0.862     -15.0     -0.013 ff                   full round reverted
25   (flow)    route        -0.715     -3.76     -0.053     21,590    0      placer on platform RC
26   (flow)    route        -2.076     -190      +0.351     10,686    0      without the scale
27   (flow)    final        +0.063     0         +0.052 ff            0      1,499 slew pins
31   ede9ff4   after scan   +0.419     0         +0.056 ff  9,757            56.9% utilization, ovfl placed
31   ede9ff4   final        +0.066     0         +0.051 ff  21,590    0      two ECO rounds, both kept
31   33bfe43   sign-off     +0.066     0         +0.051               0      --record, stale row only
31   5d5531e   release      +0.066     0         +0.051               0      clean checkout, SIGNOFF PASS
32   (flow)    clock tree                                   17,761           two branch stages, ins. 5.07
35   (flow)    balance                                                       spur and tree steps, ins.
                                                                             4.649
39   (flow)    balance                                                       chains between spur steps,
                                                                             ins. 4.566, spread 0.277
42   (flow)    balance                                                       gates at taps, ins. 5.183
41   5c31ced   route        -1.034     -4.58     +0.065     19,474    0      clock rule, routed balance
41   5c31ced   final        +0.078     0         +0.055 ff            0      ins. 4.566, spread 0.317
41   5c31ced   sign-off     +0.078     0         +0.055                      --record, SIGNOFF FAIL:
                                                                             antenna 1 net, ring slew
45   1a7209c   final        +0.078     0         +0.055 ff            0      ins. 4.663, spread 0.253
45   1a7209c   sign-off                                                      electrical, antenna only:
                                                                             ECO slew pair fails
46   79688b5   route        -1.010     -9.23     +0.121     17,097    0      as run 45 up to the balance
46   79688b5   ECO                                                           strict antennas, free control
                                                                             ports: 3 rounds, all met
46   79688b5   final        +0.056     0         +0.055 ff            0      ins. 4.659, spread 0.249
46   79688b5   release      +0.056     0         +0.055               0      clean checkout, SIGNOFF PASS
47   (flow)    balance                                                       clkbuf_8 spurs, spread
                                                                             0.234, ins. 4.760
48   (flow)    route        -0.188     -0.98     +0.124     32,984    0      core at 54% (4,690 um die)
48   (flow)    ECO                                                           rounds 1, 2 reverted: 16 and
                                                                             14 DRC, stopped
49   (flow)    clock tree   -0.200     -0.416    +0.101 ff  19,296           54% from the wings' spacing,
                                                                             ins. 4.580, 280 clock share
49   (flow)    route        -1.001     -27.2     +0.202     19,491    0      839 input port diodes
49   (flow)    ECO          +0.051     0         +0.052 ff            0      4 rounds kept, 6 slew pins
                                                                             on the east trunk
50   (flow)    clock tree   +0.238               +0.100 ff  18,401           inverting branch and tap
                                                                             drivers, ins. 4.270
51   (flow)    clock tree   +0.126               +0.100 ff  17,181           two inverting branch stages,
                                                                             ins. 4.460
52   (flow)    clock tree   +0.139               +0.101 ff  17,760           as 50, no pin swaps,
                                                                             ins. 4.330, spread 0.220
52   (flow)    route        -0.576     -4.27     +0.066     16,936    0      balance: ins. 4.495, spur
                                                                             spread 0.212
52   (flow)    final        +0.125     0         +0.054 ff            0      4 ECO rounds kept; ins. 4.423,
                                                                             spread 0.228 (own report)
53   (flow)    balance                                                       OpenROAD's extraction: ins.
                                                                             4.317, spread 0.204
54   (flow)    balance                                                       spurs split by reach, not
                                                                             kept: spread 0.277
55   (flow)    after scan   +0.363     0                    8,793            35 um bank spacing, 53.0%
55   (flow)    after scan   +0.364     0                    4,621            44 um bank spacing, 52.3%
56   (merge)   clock tree   -0.852     -92.2     +0.100 ff  18,827           run 49 with main's inverting
                                                                             trunk, ins. 4.410
56   (merge)   route        -0.967     -29.4     +0.123     19,324    0
56   (merge)   ECO          -0.268     -3.43     +0.059 ff            0      1 of 4 rounds kept, timer
                                                                             to group 3 left
57   0bf6888   after scan   +0.363     0                    8,793            53.0% outline (35 um)
57   0bf6888   clock tree   +0.128               +0.100 ff  18,294           ins. 4.310, clock share 248
57   0bf6888   route        -0.266     -1.71     +0.070     19,097    0      836 input port diodes
57   0bf6888   ECO                                                           start -0.418, 3 rounds kept
57   0bf6888   final        +0.072     0         +0.047 ff            0      ins. 4.243, spread 0.206
57   0bf6888   sign-off     +0.072     0         +0.047               0      --record, SIGNOFF PASS
58   31b5b7d   release      +0.072     0         +0.047               0      clean checkout, SIGNOFF PASS
59   (trial)   balance                                                0      narrowed spurs and trims in
                                                                             every round, spread 0.253,
                                                                             rejected
59   (flow)    balance      -0.461     -4.04     +0.030               0      38 trim loads, spread 0.116
59   (flow)    ECO                                                           start -0.461, 3 rounds kept
59   (flow)    final        +0.065     0         +0.062 ff            0      ins. 4.302, spread 0.127
59   (flow)    sign-off     +0.064     0         +0.063               0      --record, SIGNOFF PASS
60   7993e4b   release      +0.064     0         +0.063               0      clean checkout, SIGNOFF PASS
61   (flow)    synthesis                                                     79,984 cells, RTL 943f9d3
61   (flow)    balance                                                0      padding check stopped it,
                                                                             legalized again, 0.117
61   (flow)    ECO          -0.225     -0.514    -0.010 ff                   start, 4 rounds kept
61   (flow)    final        +0.078     0         +0.056 ff            0      7 branch pins at 0.77 ns
                                                                             slew, electrical fails
62   31f34c2   clock tree   +0.230               +0.100 ff  15,834           tap drivers of 19 spurs,
                                                                             261 clock share
62   31f34c2   route        +0.014     0         +0.094     15,613    0
62   31f34c2   ECO          -0.041     -0.091    -0.016 ff                   start, 3 rounds and 1 idle
62   31f34c2   final        +0.171     0         +0.055 ff            0      spread 0.155 at ss
62   31f34c2   sign-off     +0.170     0         +0.055               0      --record, SIGNOFF PASS
63   0567961   release      +0.170     0         +0.055               0      run 62's checkout, SIGNOFF
                                                                             PASS
===  ========  ===========  =========  ========  =========  ========  =====  ==========================
