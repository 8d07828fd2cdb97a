Runs
====

One row for each run that decided something. Timing is at the slow corner
(SS), WNS and TNS for setup, with the macro's typical-only view, so every
figure here is an estimate until sign-off. "Overflow" is global-route
overflow, "DRC" the router's count. Each row's record is named in the last
column.

===== ======= ============= ======== ======== ========= ============ === ============== ====================================
level RTL     stage reached WNS (ps) TNS (ns) hold (ps) overflow     DRC area           record
===== ======= ============= ======== ======== ========= ============ === ============== ====================================
lane  99a1a1a synthesis                                                  3137 um2 cells Lane synthesis
lane  2918e7f synthesis                                                  3013 um2 cells Lane synthesis
lane  99a1a1a placement     -0.2                                         42.4% util     Lane placement, run 1
lane  99a1a1a placement     +0.3     0.0                0                44.1% util     Lane placement, run 2 (-45.7 routed)
lane  99a1a1a placement     +41.4    0.0                0                44.1% util     Lane placement, run 3 (-5.3 routed)
lane  99a1a1a placement     +43.8    0.0                0                44.7% util     Lane placement, run 4 (+6.1 routed)
lane  2918e7f placement     +38.7    0.0                0                43.2% util     Lane placement, run 5 (-3.6 routed)
lane  898a1e6 GDS           +6.1              +6.7                   0   47.0% util     Lane to GDS, first pass
lane  1f3b7ed GDS           +19.5    0.0      +5.1                   0   46.1% util     Lane to GDS, second pass (SIGNOFF PASS at 0d3079f)
lane  c2954a4 ECO, GDS      +25.3    0.0      +5.7                   0   46.3% util     Lane flip-rate ECO (SIGNOFF PASS on the second whole run)
top   2918e7f synthesis                                                  2825 um2 cells Top synthesis
top   44c9da6 placement     -399     -47.0              not finished                    Top placement, run 1
top   44c9da6 placement     -465     -54.6              1,474,260                       Top placement, run 2
top   2918e7f placement     -503     -204.3             1,330,036                       Top placement, run 3
top   c558068 placement     -345     -117.1             1,925,031                       Top placement, run 4
top   cc7e900 placement     +0.8     0.0                75,760           5246 um2 cells Top bands, run 7
top   cc7e900 placement     +0.5     0.0                2,860            5273 um2 cells Top bands, run 12
top   cc7e900 clock tree    -251.0   -55.1    -77.2                                     Top clock tree and global route
top   cc7e900 global route  -978.3   -382.2   -268.5    18,817                          Top clock tree and global route
top   087363b placement     +0.3     0.0                                                Top clock tree and global route, second pass
top   087363b clock tree    -167.5   -39.9    -48.5                                     Top clock tree and global route, second pass
top   087363b global route  -1320.0  -302.1   -261.6    108,483                         Top clock tree and global route, second pass
top   087363b clock tree    -167.4   -40.1    -48.5                                     Top clock tree and global route, second pass (third run)
top   087363b global route  -1208.6  -284.3   -338.5    49,523                          Top clock tree and global route, second pass (third run)
top   087363b global route  -1110.4  -420.0   -385.0    25,392                          Top bands raised and first route (south 72)
top   087363b global route  -1046.0  -601.6   -599.6    14,191                          Top bands raised and first route (south 80)
top   087363b global route  -267.1   -53.3    -193.1    140              6043 um2 cells Top bands raised and first route
top   087363b routed        -283.9   -73.1    -203.9                 7   6043 um2 cells Top bands raised and first route
top   087363b GDS           -325.4   -89.5    -218.1    144          4   5935 um2 cells Top bands raised and first route (second route, signoff run)
top   dc8b0ef placement     -20.4    0.0                3,366            6.01:1         Top strip at 6:1 (variant H)
top   dc8b0ef clock tree    -43.8    -0.4     -28.3                                     Top strip at 6:1 (prediction buffer north)
top   dc8b0ef global route  -1012.7  -509.3   -353.3    14,094                          Top strip at 6:1 (prediction buffer north)
top   dc8b0ef clock tree    -99.3    -2.3     -29.2                                     Top strip at 6:1 (prediction rows south)
top   dc8b0ef global route  -842.2   -222.1   -253.5    8,704                           Top strip at 6:1 (prediction rows south)
top   dc8b0ef global route  -247.1   -75.4    -236.4    9,869                           Top strip at 6:1 (pins at 0.48 um)
top   dc8b0ef global route  -1448.1  -660.0   -269.6    47,836                          Top strip at 6:1 (south pins 64 um west)
top   087363b GDS, flat     -371.6   -89.2    -229.0                                    Flat timing across the hierarchy
top   dc8b0ef placement     -0.1     0.0                                  6.01:1         Top north band fences (variant R)
top   dc8b0ef clock tree    -91.3    -13.6    -55.9                                     Top north band fences (variant R)
top   dc8b0ef global route  -576.7   -148.6   -153.9    1,422                           Top north band fences (variant R)
top   dc8b0ef clock tree    -342.8   -59.6    -18.9                                     Top north band fences (variant N)
top   dc8b0ef global route  -5427.1  -3362.8  -1553.3   661,022                         Top north band fences (variant N)
top   dc8b0ef clock tree    -1388.1  -1145.5  -76.2                                     Top north band fences (variant P)
top   dc8b0ef clock tree    -547.3   -570.8   -42.8                                     Top north band fences (variant T)
top   dc8b0ef clock tree    -97.9    -31.3    -59.8                                     Top north band fences (variant U)
top   dc8b0ef global route  -600.1   -200.5   -177.3    1,658                           Top north band fences (variant U)
top   dc8b0ef placement     -344.5   -64.5                                              Top north band fences (variant W)
top   dc8b0ef placement     +1.1     0.0                                  6.01:1         Top north band fences (variant X)
top   dc8b0ef clock tree    -20.3    -0.1     -50.9                                     Top north band fences (variant X)
top   dc8b0ef global route  -689.6   -95.8    -276.6    118                             Top north band fences (variant X)
top   dc8b0ef clock tree    -19.7    -0.1     -49.6                                     Top north band fences (variant Y)
top   dc8b0ef global route  -515.1   -34.3    -119.5    136                             Top north band fences (variant Y)
top   dc8b0ef routed        -363.3   -44.8    -182.7    136          114 124953 um2     Top north band fences (variant Y)
top   dc8b0ef GDS           -363.3   -65.4    -150.5    136          116 5768 um2 cells Top north band fences (signoff run, layout and timing)
top   dc8b0ef global route  -364.9   -26.5    -110.3    158                             Top crossings and the south clock (Z)
top   dc8b0ef clock tree    -23.1    -0.0     -16.9                                     Top crossings and the south clock (Z2)
top   dc8b0ef global route  -334.8   -28.9    -79.4     165                             Top crossings and the south clock (Z2)
top   dc8b0ef global route  -148.0   -15.8    -23.2     158                             Top crossings and the south clock (Z3)
top   dc8b0ef global route  -72.9    -1.8     -29.1     1,020                           Top crossings and the south clock (Z5, stopped at 308 markers)
top   dc8b0ef routed        -130.9   -11.4    -29.6     158          46  124878 um2     Top crossings and the south clock (Z3)
top   dc8b0ef GDS           -130.9   -12.1    -25.1     158          54  5693 um2 cells Top crossings and the south clock (signoff run, Z3)
top   dc8b0ef timing ECO    -64.9    -3.8     -38.6     456          95  124984 um2     Top crossings and the south clock (flow timing)
top   dc8b0ef ECO, GDS      -56.4    -4.3     -25.3     456          115 5798 um2 cells Top crossings and the south clock (signoff run)
top   dc8b0ef ECO, GDS      -56.4    -4.3     -25.3     456          115 5798 um2 cells Top crossings and the south clock (whole signoff run, 2 DRC markers)
top   dc8b0ef global route  -150.2   -14.5    -57.2     611                             Top crossings and the south clock (M3 and M5 keep-outs in the gaps)
top   dc8b0ef placement     -2157.5  -1158.0                                            Top crossings and the south clock (57 south rows, stopped)
top   dc8b0ef placement     -714.2   -615.9                                             Top crossings and the south clock (57 south rows and a compare fence, stopped)
top   77687a2 ECO, GDS      -275.2   -53.4    -79.5     102          5                  Top ECO, development run (flow timing)
top   0759576 ECO, groute   -525.8   -333.3   -328.9    16,714                          Top current-CTU ECO on the 6:1 top (first run, stopped in routing)
top   accc92a ECO, groute   -79.2    -7.5     -34.8     481                             Top current-CTU ECO on the 6:1 top (flags rewritten)
top   accc92a ECO, routed   -99.8    -6.8     -68.7     481          93                 Top current-CTU ECO on the 6:1 top (flow timing)
top   accc92a ECO, GDS      -99.8    -10.3    -43.6     481          106                Top current-CTU ECO on the 6:1 top (whole signoff run)
top   dc8b0ef timing ECO    -118.3   -4.3     -20.8     24           31                 Incremental routing in the top's ECO stages (round 1)
top   dc8b0ef timing ECO    -26.6    -0.1     -22.4     0            30                 Incremental routing in the top's ECO stages (round 2, flow timing)
top   dc8b0ef ECO, GDS      -25.1    -0.05    -21.5     0            38  5804 um2 cells Incremental routing in the top's ECO stages (whole signoff run)
top   81e45f9 ECO, GDS      -33.5    -1.02    -31.5     0            39  5818 um2 cells Incremental routing in the top's ECO stages (functional ECO, whole signoff run)
top   b56113c ECO, GDS      -33.2    -0.79    -21.5     0            38                 Incremental routing in the top's ECO stages (second ECO run, whole signoff run)
top   dc8b0ef clock tree    -23.1    -0.29    +5.5                                      Routing margin, crossing drivers and delay cells at the top
top   dc8b0ef global route  -70.6    -4.91    -28.1     70                              Routing margin, crossing drivers and delay cells at the top
top   dc8b0ef routed        -76.1    -8.47    -15.2     70           31                 Routing margin, crossing drivers and delay cells at the top
top   dc8b0ef timing ECO    -19.8    -0.12    +1.1      0            9                  Routing margin, crossing drivers and delay cells at the top (first round)
top   dc8b0ef timing ECO    -22.8    -0.03    +1.5      0            12                 Routing margin, crossing drivers and delay cells at the top (second round)
top   dc8b0ef ECO, GDS      -22.8    -0.13    +1.5      0            12  6040 um2 cells Routing margin, crossing drivers and delay cells at the top (whole signoff run)
top   679b377 ECO, GDS      -38.9    -0.98    -4.6      0            11                 Routing margin, crossing drivers and delay cells at the top (functional ECO, whole signoff run)
top   679b377 ECO, GDS      -14.8    -0.44    -4.3      0            12                 Parasitics in the top's ECO stage (functional ECO, whole signoff run)
top   dc8b0ef ECO, GDS      -22.8    -0.13    +1.5      0            12                 Parasitics in the top's ECO stage (clean make signoff, whole signoff run)
top   679b377 ECO, GDS      -14.8    -0.44    -4.3      0            12                 Parasitics in the top's ECO stage (clean make signoff, functional ECO, whole signoff run)
top   dc8b0ef timing ECO    -14.5    -0.10    +0.6      0            11                 Crossings off M3 in the lane gaps, and margins for the last route (first round)
top   dc8b0ef timing ECO    +10.4    0.0      +3.9      0            0                  Crossings off M3 in the lane gaps, and margins for the last route (second round, flow timing)
top   dc8b0ef ECO, GDS      +4.1     0.0      +3.9      0            0   6044 um2 cells Crossings off M3 in the lane gaps, and margins for the last route (whole signoff run)
top   679b377 ECO, GDS      +2.3     0.0      +2.8      0            1   6064 um2 cells Crossings off M3 in the lane gaps, and margins for the last route (functional ECO, whole signoff run)
top   dc03dad global route  -546.9   -172.8   -184.7    314407                          Sequencer schedule, deeper output buffers and the prediction rows' fence (variant A, stopped)
top   0451ad4 global route  -348.6   -82.5    -233.8    22753                           Sequencer schedule, deeper output buffers and the prediction rows' fence (variant B, stopped)
top   0451ad4 global route  -236.6   -39.0    -49.0     1900                            Sequencer schedule, deeper output buffers and the prediction rows' fence (variant C, stopped)
top   ae9219f global route  -111.3   -33.7    -59.0     13603                           Sequencer schedule, deeper output buffers and the prediction rows' fence (variant D, stopped)
top   490f381 routed        -79.1    -18.6    -35.7     0            0                  Sequencer schedule, deeper output buffers and the prediction rows' fence (variant I, route stage, flow timing)
top   490f381 GDS           -43.5    -0.70    -2.2      0            0                  Sequencer schedule, deeper output buffers and the prediction rows' fence (variant I, signoff run --only slack,routing,electrical,lvs)
top   643b74b placement     +1.9     0.0                                                Result pins beside the compare, and hold repair within the setup margin (variants J and K)
top   643b74b GDS           -47.0    -7.00    +2.0      0            1                  Result pins beside the compare, and hold repair within the setup margin (variant J, signoff run --only slack,routing,electrical,lvs)
top   643b74b GDS           -8.0     -0.01    -3.2      0            0                  Result pins beside the compare, and hold repair within the setup margin (variant K, flow timing)
top   643b74b GDS           -34.4    -3.24    -3.2      0            0                  Result pins beside the compare, and hold repair within the setup margin (variant K, whole signoff run)
top   5b706e5 GDS           -18.1    -0.21    -2.2      0            0                  Result pins beside the compare, and hold repair within the setup margin (variant L, flow timing)
top   5b706e5 GDS           -18.1    -0.22    -2.2      0            0                  Result pins beside the compare, and hold repair within the setup margin (variant L, signoff run --only slack,electrical,clocks,routing,lvs)
top   b109c62 placement     +2.9     0.0                                                Busy credit term, fanout limit and scan flop sizes (variant M)
top   b109c62 global route  -93.0    -7.97    -18.7     10                                Busy credit term, fanout limit and scan flop sizes (variant M)
top   b109c62 GDS           -29.7    -0.61    -0.6      10           0                  Busy credit term, fanout limit and scan flop sizes (variant M, flow timing)
top   b109c62 GDS           -29.7    -0.61    -0.6      10           0   6577 um2 cells Busy credit term, fanout limit and scan flop sizes (variant M, whole signoff run)
top   13eb775 GDS           +5.9     0.0      +2.4      10           0                  Clock offsets in the last timing ECO round, and threshold swaps (variant N, flow timing)
top   13eb775 GDS           +5.9     0.0      +2.3      10           0   6590 um2 cells Clock offsets in the last timing ECO round, and threshold swaps (variant N, whole signoff run)
top   13eb775 ECO, GDS      +5.2     0.0      +5.8      10           0                  Clock offsets in the last timing ECO round, and threshold swaps (ECO revision, flow timing)
top   13eb775 ECO, GDS      +2.9     0.0      +5.8      10           0   6623 um2 cells Clock offsets in the last timing ECO round, and threshold swaps (ECO revision, whole signoff run)
===== ======= ============= ======== ======== ========= ============ === ============== ====================================

The top's runs up to run 5 used a stand-in abstract of the lane (see the top
synthesis record), and from run 7 the lane's own views. "Top bands" is the
record "Top bands, return chains and crossings"; the top's cell area there
leaves out the eight lanes. The lane's first-pass figures come from the flow's own
timing with both corners loaded; the second pass's are the whole ``signoff
run``'s, which gave SIGNOFF PASS for the lane at 0d3079f. The top's ECO row
is a development run of ``make search-eco`` on the routed top of 77687a2,
with the top patch made for that RTL, and its figures are the final stage's
own timing on extracted parasitics (hold at FF).
