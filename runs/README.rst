Runs
====

One row for each run that decided something. Slack figures are at the slow corner; "placed" means detailed
placement before the clock tree. Records of the runs are beside this file.

============================ ================= ====================== ======= ====== ======= ======== ===== ====================
run                          commit            stage reached          WNS ns  TNS ns hold    overflow DRC   area
============================ ================= ====================== ======= ====== ======= ======== ===== ====================
bench-bist-drain             first RTL         bench                  n/a     n/a    n/a     n/a      n/a   n/a
lanes                        first RTL         synthesis, 4 lane sets n/a     n/a    n/a     n/a      n/a   15,094 logic cells
placement-first, partition   first RTL, L=4    placed                 0       0      not run 19       n/a   1449.6 x 706.9 um core
placement-first, top         first RTL, L=4    placed                 0       0      not run 11       n/a   7154.9 x 850.5 um core
placement-lanes8, partition  a3d20f6           placed                 0       0      not run 62       n/a   1459.2 x 747.2 um die
placement-lanes8, top        a3d20f6           placed                 0       0      not run 0        n/a   7108 x 881 um die
mutants                      a3d20f6           bench                  n/a     n/a    n/a     n/a      n/a   n/a
routing-first, partition     eafefcd           GDS, DRC and LVS       0       0      +0.076  0        0     1459.2 x 747.2 um die
routing-first, top           eafefcd           GDS                    0       0      +0.111  0        0     7117.9 x 890.8 um die
signoff-channel-first        eafefcd           whole sign-off         0       0      +0.076  0        0     1459.2 x 747.2 um die
closure-second 1, top        061dd5c           GDS, timing            -0.166  -0.166 +0.097  n/r      0     7117.9 x 890.8 um die
closure-second 2, top        17ef21f           GDS, timing, flat      0       0      +0.076  n/r      0     7117.9 x 890.8 um die
closure-second 3, partition  724c21e           GDS, timing            0       0      +0.055  n/r      0     1459.2 x 769.9 um die
closure-second 3, top        724c21e           GDS, timing, flat      0       0      +0.061  n/r      0     7086.2 x 913.5 um die
closure-second 5, top        0d45329           GDS, timing, flat      0       0      +0.096  n/r      0     7086.2 x 913.5 um die
closure-second 6, partition  0698fbb           GDS, timing, flat      0       0      +0.019  n/r      0     1459.2 x 769.9 um die
closure-second 6, top        0698fbb           GDS, timing, flat      0       0      +0.089  n/r      0     7086.2 x 913.5 um die
signoff-second, partition    0698fbb           whole sign-off, PASS   0       0      +0.019  n/r      0     1459.2 x 769.9 um die
signoff-second, top          0698fbb           whole sign-off, PASS   0       0      +0.089  n/r      0     7086.2 x 913.5 um die
closure-third, partition     1a17873 (trial)   GDS, timing, flat      0       0      +0.060  n/r      n/r   1459.2 x 769.9 um die
closure-third, top           1a17873 (trial)   GDS, timing, flat      0       0      +0.083  n/r      n/r   7086.2 x 913.5 um die
closure-third, top DRC extra 0698fbb           4 of 6 extra parts     n/a     n/a    n/a     n/a      0     stopped at 4 h 11 min
signoff-third, partition     7319821           whole sign-off, PASS   0       0      +0.060  n/r      0     1459.2 x 769.9 um die
signoff-third, top           7319821           whole sign-off, PASS   0       0      +0.083  n/r      0     7086.2 x 913.5 um die
signoff-release 1, partition 8cbbf39           make signoff, PASS     0       0      +0.060  n/r      0     1459.2 x 769.9 um die
signoff-release 1, top       8cbbf39           make signoff, PASS     0       0      +0.083  n/r      0     7086.2 x 913.5 um die
signoff-release 2, partition c736246 (1.0)     make signoff, PASS     0       0      +0.060  n/r      0     1459.2 x 769.9 um die
signoff-release 2, top       c736246 (1.0)     make signoff, PASS     0       0      +0.083  n/r      0     7086.2 x 913.5 um die
eco trials 1-7, top          working tree      ECO, timing            -0.463  n/r    -0.284  n/a      n/r   7086.2 x 913.5 um die
eco record, top              7627d6c (layout)  whole sign-off, PASS   0       0      +0.049  n/a      0     7086.2 x 913.5 um die
eco drc-extra 1, top         7627d6c (layout)  6 of 6 extra parts     n/a     n/a    n/a     n/a      54    pSD.k in one column
eco drc-extra 2, top         19c33bf           6 of 6 extra parts     n/a     n/a    n/a     n/a      0     2,886 s
signoff-release 3, partition 19c33bf (1.1)     make signoff, PASS     0       0      +0.060  n/r      0     1459.2 x 769.9 um die
signoff-release 3, top       19c33bf (1.1)     make signoff, PASS     0       0      +0.049  n/r      0     7086.2 x 913.5 um die
grade P1, partition          working tree      GDS, timing            0       0      +0.046  n/r      0     1459.2 x 769.9 um die
grade P2, partition          working tree      GDS, timing            0       0      +0.055  n/r      0     1459.2 x 769.9 um die
grade T1-T4, top             working tree      placed                 -41.39  n/r    not run n/r      n/a   7086.2 x 913.5 um die
grade T5, top                working tree      placed                 0       0      not run n/r      n/a   7086.2 x 913.5 um die
grade T7, top                working tree      global route failed    n/a     n/a    n/a     GRT-0232 n/a   7086.2 x 913.5 um die
grade T8, top                working tree      GDS, timing            -0.837  -1.803 +0.043  336 trk  0     7086.2 x 913.5 um die
grade T9-T11, top            working tree      GDS, timing            -0.805  n/r    +0.021  n/r      0     7086.2 x 913.5 um die
grade T12, top               working tree      GDS, timing, flat      0       0      +0.014  n/r      0     7086.2 x 913.5 um die
grade record, partition      4720ff3           whole sign-off, PASS   0       0      +0.055  n/r      0     1459.2 x 769.9 um die
grade record, top            1d75d87           whole sign-off, PASS   0       0      +0.057  n/r      0     7086.2 x 913.5 um die
grade B1, top (balance)      working tree      GDS, timing, flat      0       0      +0.001  n/r      0     7086.2 x 913.5 um die
grade B4, top (balance)      working tree      GDS, timing, flat      0       0      +0.016  n/r      0     7086.2 x 913.5 um die
grade B5, top (balance)      5ca371e           GDS, timing, flat      0       0      +0.016  n/r      0     7086.2 x 913.5 um die
grade release 1, partition   7718029           make signoff-grade     0       0      +0.055  n/r      0     1459.2 x 769.9 um die
grade release 1, top         7718029           make signoff-grade     0       0      +0.016  n/r      0     7086.2 x 913.5 um die
grade release 2, partition   e9cd35e (2.0)     make signoff-grade     0       0      +0.055  n/r      0     1459.2 x 769.9 um die
grade release 2, top         e9cd35e (2.0)     make signoff-grade     0       0      +0.016  n/r      0     7086.2 x 913.5 um die
rebuild 2.0, both levels     c75af17           GDS, views, compared   n/a     n/a    n/a     n/a      n/a   GDS dates only
release 2.1 dev, top         working tree      sign-off to mutants    0       0      +0.016  n/a      n/r   7086.2 x 913.5 um die
release 2.1, partition       8e0da8c (2.1)     make signoff-2.1       0       0      +0.055  n/r      0     1459.2 x 769.9 um die
release 2.1, top             8e0da8c (2.1)     make signoff-2.1       0       0      +0.016  n/a      0     7086.2 x 913.5 um die
rebuild 2.1, both levels     04650a3           rev21, compared        n/a     n/a    n/a     n/a      n/a   25 of 25 the same
2.2 L2, partition (P1-P7)    working tree      GDS, power             n/r     n/r    n/r     n/r      n/r   14.855 mW
2.2 L6, partition            working tree      sign-off but DRC       0       0      -0.012  n/r      n/r   setup +0.190 ns
2.2 L7, partition            working tree      sign-off but DRC       -0.131  -0.844 +0.031  n/r      n/r   5 slew faults
2.2 L8, partition (no P6/P7) working tree      sign-off but DRC       0       0      +0.031  n/r      n/r   16.004 mW
2.2 L10, partition           working tree      sign-off but DRC       0       0      +0.020  n/r      n/r   15.423 mW
2.2 L10, top                 working tree      timing, electrical     0       0      +0.073  n/r      n/r   setup +0.049 ns
2.2 L11, top                 c743027 layout    sign-off but DRC       0       0      +0.082  n/r      n/r   67.140 mW
1.2 first, partition         0480307           whole sign-off, PASS   0       0      +0.019  n/r      0     16.71 mW
1.2 first, top               0480307           whole sign-off, FAIL   0       0      +0.050  n/r      0     die 6,494,800 um2
1.2 second, partition        3f515dc           whole sign-off, FAIL   0       0      +0.042  n/r      0     326.6 fF on one pin
1.2 third, both levels       300bcc9           timing, clocks, power  0       0      +0.012  n/r      n/r   16.89 mW, 7.58 mW
1.2 third, partition         300bcc9           whole sign-off, PASS   0       0      +0.037  n/r      0     16.89 mW
1.2 third, top               300bcc9           sign-off to LVS, FAIL  0       0      +0.012  n/r      n/r   frozen: 1 cell moved
2.3 first, top               20d8be7 (trials)  timing                 -0.010  -0.010 +0.033  n/r      n/r   setup -0.010 ns
2.3 second, partition        c4f8893           whole sign-off, PASS   0       0      +0.075  n/r      0     15.52 mW
2.3 second, top              c4f8893           whole sign-off, PASS   0       0      +0.053  n/r      0     67.62 mW
2.3 second, own steps        c4f8893           make signoff steps     0       0      +0.054  n/a      n/a   24 of 25, clock targets
1.2 fourth, top              f38eeec           whole sign-off, PASS   0       0      +0.013  n/r      0     flat: means 0.318 ns
1.2 fifth, top               151e5af           timing, clocks, flat   0       0      +0.013  n/r      n/r   means within 0.254 ns
2.3 third, top               d3f6dc5           timing, clocks, flat   0       0      +0.042  n/r      n/r   clock targets 60 of 60
release 2.3, partition       7c7ee74 (2.3)     make signoff-2.3       0       0      +0.075  n/r      0     15.52 mW
release 2.3, top             7c7ee74 (2.3)     make signoff-2.3       0       0      +0.042  n/r      0     67.61 mW
release 1.2, partition       111f4e5 (1.2)     make signoff-1.2       0       0      +0.037  n/r      0     16.89 mW
release 1.2, top             111f4e5 (1.2)     make signoff-1.2       0       0      +0.013  n/r      0     75.14 mW
============================ ================= ====================== ======= ====== ======= ======== ===== ====================

WNS is the worst negative slack over the four modes (sign-off's, from routing on), hold the worst hold slack
over modes and corners, 0 where every endpoint meets. Overflow is the global-route
estimate after placement (overflowing edges), n/r where it was not read. DRC is counted from routing on.
