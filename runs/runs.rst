.. ============================================================================
.. runs.rst
.. Table of flow runs
.. ============================================================================

============
Flow runs
============

Every flow run that decided something is listed below, failed ones too, with
the stage it reached. Slack is at SS unless noted. A dash means that the
stage did not produce the figure.

.. table:: Flow runs

   ====================  ======  =========  =========  ===========  ===========  ========  =====  ==========================
   run                   level   commit     stage      WNS (ps)     TNS (ps)     hold      DRC    area (um2)
                                                                                 (ps)
   ====================  ======  =========  =========  ===========  ===========  ========  =====  ==========================
   first synthesis       core    56dca38    synthesis  +53.5 ideal  0            \-        \-     5,382 cells, 6,180 macros
   core placement        core    962121a    placement  -14.6        -70.1        -12.4     \-     5,979 cells, 22,190 core
   CTS trial             core    56dca38    CTS        -35.8        \-           failed    \-     \-
   core clock tree 1     core    372fbb7    CTS        -11.0        -14.6        +8.7 FF   \-     6,447 cells, 57.4% util
   core global route 1   core    372fbb7    GRT        -0.4         -0.5         +9.4 FF   \-     6,457 cells, 0 overflow
   core route 1          core    372fbb7    GDS        +5.4         0            +6.1 FF   0      6,457 cells, 57.5% util
   top placement         top     962121a    placement  -200.7       -4,419.8     -5.4      \-     6,418 cells (synthesis)
   top placement 2       top     962121a    placement  -5.5         -29.4        -5.4      \-     6,839 cells
   core clock tree 2     core    8e87e4d    CTS        stopped      \-           \-        \-     skew 65.9 ps, stopped
   core route 2          core    fa7539f    GDS        +5.6         0            +5.7 FF   0      6,478 cells, 57.6% util
   core sign-off         core    fa7539f    sign-off   +5.6         0            +5.7 FF   0      SIGNOFF PASS, 27 checks
   top placement 3       top     2133f0d    placement  -35.6        -130.9       -25.0     \-     7,875 cells, with scan
   top clock tree 1      top     work tree  CTS        -193.7       -11,610      -102.7    \-     stopped, RSZ-0060
   top global route 1    top     2133f0d    GRT        -325.3       -34,337      -99.9     \-     47,175 cells, 0 overflow
   top route 1           top     2133f0d    route      \-           \-           \-        59     killed (out of memory)
   top clock trial 2     top     08bece2    GRT        -62.5        -1,480       -41.4 FF  \-     57,212 cells, 0 overflow
   top route 2           top     2e2c399    GDS        -260.2       -26,305      -130.9    1      47,175 cells, ECO
   top sign-off 1        top     2e2c399    sign-off   -263.7       -26,360      -130.9    pass   SIGNOFF FAIL, 11 failed
   core freeze route     core    faf8de8    GDS        +6.4         0            +4.7 FF   0      46,783 cells, 52.3% util, ECO
   core freeze sign-off  core    faf8de8    sign-off   +6.4         0            +4.7 FF   pass   SIGNOFF FAIL, ir and record
   top placement 4       top     b4e49cc    placement  -54.1        -307         \-        \-     44,956 cells, 0 overflow
   top clock tree 3      top     b4e49cc    CTS        -17.6        -20.2        +8.3 FF   \-     56,197 cells, 7,381 hold bufs
   top global route 3    top     b4e49cc    GRT        -153.1       -22,775      -58.6 FF  \-     0 overflow, stopped here
   core membrane grid    core    e8ae6a9    GDS        +5.4         0            +5.1 FF   0      47,671 cells, 52.7% util, ECO
   core sign-off 5a      core    e8ae6a9    sign-off   +5.4         0            +5.1 FF   pass   FAIL, clock and data slew
   core slew ECO 1       core    work tree  GDS        -9.5         -22.6        -3.7 FF   0      moves only, not signed off
   core sign-off 5b      core    713ff9c    sign-off   +5.3         0            +4.5 FF   pass   FAIL, 13 pins slew at FF
   core sign-off 5c      core    9c02831    sign-off   +5.4         0            +4.5 FF   pass   SIGNOFF PASS, 29 checks
   top clock-tree views  top     0d01716    CTS        \-           \-           \-        \-     stopped, RSZ-0060 (11,141)
   top clock tree 5      top     39f68cb    CTS        -32.0        -1,157       -43.3 FF  \-     54,705 cells, 6,274 hold bufs
   top global route 5    top     39f68cb    GRT        -30.3        -220         +3.2 FF   \-     56,151 cells, 0 overflow
   top route 5           top     39f68cb    route      -74.2        -1,731       -60.8 FF  90     extracted, before views ECO
   top views ECO 5       top     c36f4a5    route      -27.2 est.   -72.9        +3.7 FF   5,009  reroute of 2,402 nets
   top fresh route 6     top     f8b7585    GDS        -92.4        -3,966       -25.5 FF  0      extracted, 508 SLVT swaps
   top sign-off 6        top     f8b7585    sign-off   -70.5        -1,092       -25.5 FF  \-     timing and layout only
   core rebudget 1       core    2b3f027    GDS        -10.0        -34.3        +1.6 FF   0      hold margin 25 ps, spk_*
   top useful skew 6     top     2b3f027    route      -2.7 est.    -9.5         \-        \-     stopped, DRT-1231
   core rebudget 2       core    8198e11    GDS        +6.7         0            +3.7 FF   582    46,535 cells, 52.3% util, ECO
   core sign-off 6       core    731bd65    sign-off   +6.0         0            +3.7 FF   pass   SIGNOFF PASS, 28 checks
   top timing ECO 7      top     ba1bf7a    GDS        -33.8        -2,799       -7.1 FF   0      useful skew, fresh route
   top sign-off 7        top     ba1bf7a    sign-off   -28.1        -305         -12.0 FF  \-     timing and layout only
   top closing ECO 7     top     20230b3    sign-off   -66.3        \-           -35.9     1      port skew 102.7 ps, slew 12
   core rebuild 8        core    87a7cbc    GDS        +5.1         0            +6.1 FF   721    46,590 cells, 52.4% util, ECO
   core sign-off 8       core    87a7cbc    sign-off   +5.8         0            +6.3      pass   SIGNOFF PASS, 29 checks
   top clock tree 8a     top     cc3a10b    CTS        failed       \-           -160.8    \-     RSZ-3009, hold FF
   top clock tree 8b     top     f2aeb27    CTS        -180.3       -23,439      -62.1 FF  \-     tree before repair, skew 145 ps
   top clock tree 8c     top     f2aeb27    CTS        -21.2        -126         +1.5 FF   \-     55,198 cells, 6,285 hold buffers
   top global route 9    top     f2aeb27    GRT        -43.2        -1,275       +3.6 FF   \-     56,875 cells, 0 overflow
   top route 9           top     96bc8d6    route      -86.1        -8,844       -31.1 FF  79     extracted, clone names escaped
   top views ECO 9       top     96bc8d6    route      -126.9       -20,910      -25.7 FF  9      fresh route, extracted
   top timing ECO 9      top     96bc8d6    GDS        -60.7        -499         -14.0 FF  0      judge, extracted
   top closing ECO 9     top     7dccd05    route      -71.9        \-           -22.6 FF  0      judged worse, dropped
   top clock trial 10a   top     a532812    CTS        \-           \-           \-        \-     no repair, aclk -4.1/-5.0 ps
   top clock trial 10b   top     a532812    GRT        -130.0       -32,606      -97.7     \-     no repair, 0 overflow
   top clock tree 10     top     1bc70bb    CTS        -42.9        -197         +0.8 FF   \-     5,398 hold bufs, skew 79.6 ps
   top global route 10   top     3ce20d6    GRT        -32.9        -121         +9.8 FF   \-     55,561 cells, skew 115.0 ps
   top route 10          top     b5c1fed    route      \-           \-           \-        0      views ECO then crashed (SIGSEGV)
   top views ECO 11      top     cb80eb2    views ECO  \-           \-           \-        \-     crashed again (pin swap)
   top views ECO 11b     top     405c4a2    views ECO  -38.9        -56          +7.7 FF   \-     56,491 cells, estimate
   top timing ECO 11     top     405c4a2    route      -28.5        -750         -8.5 FF   0      57,049 cells, kept
   top closing ECO 11    top     405c4a2    route      -46.4        -987         -7.5 FF   0      dropped by its judge
   release sign-off 11   top     405c4a2    sign-off   -29.8        -877         -12.8     0      SIGNOFF FAIL, 24 checks
   release sign-off 11   core    405c4a2    sign-off   +5.8         0            +6.3 FF   0      SIGNOFF PASS, 28 checks
   top synthesis 12      top     84f7cea    synthesis  \-           \-           \-        \-     41,596 cells, 14,426 flops (1.0)
   top synthesis 12      top     5844b70    synthesis  \-           \-           \-        \-     41,570 cells, 14,118 flops
   top placement 12      top     957de89    placement  -45.3        -957         \-        \-     45,030 cells, spk_out at pins
   top clock tree 12     top     2a8772b    CTS        -111.4       -7,610       +8.3 FF   \-     54,560 cells, port regs +21.0 ps
   top global route 12   top     2a8772b    GRT        -163.1       \-           \-        \-     0 overflow, stopped in repair
   top tree skew 12      top     163c9d2    CTS        -127.2       -6,125       -96.0 FF  \-     before repair, 162 skew cells, stopped
   core scan_en 13       core    d1762b7    GDS        +5.6         0            +6.3 FF   681    46,592 cells, 52.4% util
   core sign-off 13      core    d1762b7    sign-off   +6.4         0            +8.6 FF   0      SIGNOFF FAIL, record only
   top trial 13          top     e6aafe4    CTS        -105.5       -1,001.8     -48.6     \-     core abstract of 4_cts, 58,962 cells
   top access order 13   top     ad9c38e    CTS        -63.3        -5,901       -14.3     \-     stopped in hold repair, 9,100 hold buffers
   core sign-off 14      core    74f6096    sign-off   +6.4         0            +8.6 FF   pass   SIGNOFF PASS, 29 checks
   top clock tree 14     top     74f6096    CTS        -61.1        -1,503       +8.2      \-     54,365 cells, 5,480 hold buffers
   top global route 14   top     74f6096    GRT        -60.4        -2,016       +9.5 FF   \-     56,206 cells, 0 overflow
   top route 14          top     74f6096    route      -135.3       -9,315       -37.8 FF  0      extracted, before views ECO
   top views ECO 14a     top     74f6096    views ECO  \-           \-           \-        \-     stopped, RSZ-0074
   top views ECO 14b     top     e93bfb7    views ECO  -93.0        -5,774       -14.7 FF  \-     57,701 cells, estimate
   top timing ECO 14     top     e93bfb7    route      -185.9       \-           -27.8 FF  0      judge, extracted, 483 setup endpoints
   top closing ECO 15    top     e93bfb7    route      -134.4       -8,527       -15.5 FF  0      dropped by its judge, 31 hold endpoints
   top hold recovery 15  top     4f0da2f    route      -134.0       -9,322       -27.8 FF  0      kept, 91 hold cells removed
   top sign-off 15       top     4f0da2f    sign-off   -134.0       -10,620      -22.2 FF  pass   SIGNOFF FAIL, 26 passed
   top port clock 16a    top     trial      route      -135.0       -7,249       -20.7 FF  \-     moves unbounded, stopped in repair
   top port clock 16b    top     trial      route      \-           \-           \-        \-     setup-bounded moves, stopped
   top port clock 16c    top     c16f98e    route      -63.8        -1,729       -22.8 FF  0      dropped, clock pins over 60 ps 2 to 3
   top port clock 16d    top     15c4e18    route      -64.3        -1,770       -29.2 FF  0      kept, 8 port registers over 30 ps
   top sign-off 16       top     15c4e18    sign-off   -64.3        -1,790       -23.5 FF  pass   SIGNOFF FAIL, 26 passed
   core rebuild 17       core    8a8f11e    GDS        +5.6         0            +6.3 FF   681    46,592 cells, 52.4% util, as 13
   core sign-off 17      core    8a8f11e    sign-off   +6.4         0            +8.6 FF   pass   SIGNOFF PASS, 29 checks
   top clock tree 17     top     8a8f11e    CTS        -61.1        -212         +8.2      \-     54,496 cells, 5,823 hold buffers
   top global route 17   top     8a8f11e    GRT        +4.9         0            +7.3 FF   \-     54,882 cells, 0 overflow
   top route 17          top     8a8f11e    route      -78.2        -3,850       -47.7 FF  1      extracted, before views ECO
   top views ECO 17      top     8a8f11e    views ECO  -34.4        -726         -27.2 FF  \-     56,413 cells, estimate
   top reroute 17        top     8a8f11e    route      \-           \-           \-        1      fresh route, 0 overflow; stopped in routing ECO
   ====================  ======  =========  =========  ===========  ===========  ========  =====  ==========================

The core's first global route had no overflow. The runs from *core freeze
route* on are on the freeze outline, and the top's on the registered ports,
the new grid and the designed clock distribution; their commit is the last
commit of the flow that built them. The DRC column of a routed
run counts the router's violations left, and that of a sign-off run gives
the deck's verdict. The top's clock trial 2 ran from a patch against
commit 2e2c399 that commit 08bece2 adopted unchanged. The hold figure of a placed run uses ideal clocks at FF and
is not a sign-off figure.
