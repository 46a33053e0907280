Run 1: first synthesis and the choice of S
==========================================

We synthesized the complete RTL at the slow corner with every register kept
(``make synth``), first at the planned ``S = 40`` and then at the top of the
accepted range, ``S = 48``. The RTL was that of commit 52acdca for both runs.

==========================  ===========  ===========
Unit                        S = 40       S = 48
==========================  ===========  ===========
tcc_crossbar                26,632       29,952
tcc_group (four)            27,609       27,723
tcc_packer                  7,292        7,858
tcc_join                    6,056        6,030
tcc_buffer                  3,095        3,403
tcc_frame                   2,082        2,098
tcc_config                  1,010        978
top level glue              1,179        1,253
ring, bridge, timer         700          689
wrappers                    13           13
total cells                 75,668       79,997
flip-flops                  13,776       14,200
==========================  ===========  ===========

The crossbar is about half of the planned 55,000 cells. The address half of
each record is a constant for every crossbar input, so each slot's address
bits reduce to an encoder of the hit signals, and only the seven code bits
need an AND-OR tree. The front end and the back end came out a little above
their estimates.

``S = 48`` is the top of the accepted range and gives the count nearest the
planned 83,000. We set it, and correct the planned size to about 80,000 cells
(3.6% below the first estimate). Nothing was added or removed to reach it.

Synthesis estimated zero unused slack at 8.3167 ns at ``S = 48`` (its own
wire model), with the worst path in a group's survivor count.
