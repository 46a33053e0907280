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
3    6c727cb+  placement    -2.76      -254      +0.19      11,815           190 um band, fences
4    6c727cb+  clock tree   -0.004               +0.10 ff   0                insertion 8.03, skew 3.47
4    6c727cb+  route        -1.744     -825      -0.499               0      10,076 diodes
===  ========  ===========  =========  ========  =========  ========  =====  ==========================

``6c727cb+`` is the flow that landed after that commit, run before it was
committed; the commit that holds it is named in the README.
