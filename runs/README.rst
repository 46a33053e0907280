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
===  ========  ===========  =========  ========  =========  ========  =====  ==========================
