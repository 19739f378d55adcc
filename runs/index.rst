Runs
====

One row for each run that decided something. Timing is setup at the slow
corner. Placement rows have ideal clocks and placement parasitics, routed rows
give the sign-off command's figures from its own extraction with propagated
clocks. Overflow is global routing's, DRC the detailed router's final count.

==========  ========  ======================  ============  ============  ===========  ========  ===  ============  ===================================
Date        Level     Stage reached           WNS (ps)      TNS (ps)      Hold (ps)    Overflow  DRC  Area (um2)    Record
==========  ========  ======================  ============  ============  ===========  ========  ===  ============  ===================================
2026-12-24  lnk_lane  synthesis               \-            \-            \-           \-        \-   2,199         2026-12-24-lnk_lane-synth.rst
2026-12-24  lnk_lane  global place, early     \-            \-            \-           \-        \-   \-            2026-12-24-lnk_lane-early.rst
2026-12-24  lnk_lane  detailed placement      +117.4 core   0             +0.48 func,  \-        \-   2,545 cells   2026-12-24-lnk_lane-place.rst
                                                                          -7.8 shift
2026-12-25  lnk_lane  detailed placement      +83.2 core    0             +0.45 func   \-        \-   2,651 cells   2026-12-25-lnk_lane-place-credit.rst
2026-12-25  lnk_lane  routed, signed off      +76.2 core    0             -34.9 shift  0         0    2,743         2026-12-25-lnk_lane-route.rst
2026-12-25  lnk_lane  routed, signed off      +75.5 core    0             +6.3         0         0    2,819         2026-12-25-lnk_lane-route-2.rst
2026-12-25  lnk_lane  SIGNOFF PASS            +75.5 core    0             +6.3         0         0    2,819         2026-12-25-lnk_lane-signoff-3.rst
2026-12-24  lnk_top   synthesis, early        \-            \-            \-           \-        \-   34,631        2026-12-24-lnk_top-early.rst
2026-12-24  lnk_top   detailed placement      -835.6 core   -453,350      -309 (est.)  \-        \-   55,400 with   2026-12-24-lnk_top-place.rst
                                                                                                      macros
2026-12-24  lnk_top   detailed placement      -32.8 core    -3,831        -323 (est.)  \-        \-   54,681 with   2026-12-24-lnk_top-place-2.rst
                                                                                                      macros
2026-12-25  lnk_top   detailed placement      -85.5 core    -24,549       -303 (est.)  \-        \-   54,991 with   2026-12-25-lnk_top-place-3.rst
                                                                                                      macros
2026-12-25  lnk_top   detailed placement      -70.2 core    -25,625       -294 (est.)  \-        \-   55,093 with   2026-12-25-lnk_top-route.rst
                                                                                                      macros
2026-12-25  lnk_top   global route            -164.3 core   -165,560      -51.8        0         \-   56,526 with   2026-12-25-lnk_top-route.rst
                                                                                                      macros
2026-12-25  lnk_top   routed, own checks      -192.8 core   -171,011      -83.2        0         0    56,526 with   2026-12-25-lnk_top-route.rst
                                                                                                      macros
2026-12-25  lnk_top   detailed placement      -34.2 core    -328          -13.4        \-        \-   55,170 with   2026-12-25-lnk_top-place-4.rst
                                                                          (ideal)                     macros
2026-12-25  lnk_top   detailed placement      -85.6 core    -22,801       -13 (est.)   \-        \-   55,042 with   2026-12-25-lnk_top-place-tx.rst
                                                                                                      macros
2026-12-25  lnk_top   detailed placement      -73.6 core    -30,378       -13 (est.)   \-        \-   55,226 with   2026-12-25-lnk_top-place-tx.rst
                                                                                                      macros
2026-12-25  lnk_top   detailed placement      -163.3 core   -85,355       \-           \-        \-   55,074 with   2026-12-25-lnk_top-route-2.rst
                                                                                                      macros
2026-12-25  lnk_top   clock tree, repaired    -139.4 core   -171,392      +11.9        \-        \-   56,266 with   2026-12-25-lnk_top-route-2.rst
                                                                                                      macros
2026-12-25  lnk_top   global route            -114.0 core   -100,909      -9.1         0         \-   56,324 with   2026-12-25-lnk_top-route-2.rst
                                                                                                      macros
2026-12-25  lnk_top   routed, own checks      -117.3 core   -48,181       -16.2        0         0    56,324 with   2026-12-25-lnk_top-route-2.rst
                                                                                                      macros
2026-12-25  lnk_lane  routed, sign-off fails  +3.4 core     0             +11.5        0         0    2,821         2026-12-25-lnk_lane-route-3.rst
                      slew
2026-12-25  lnk_top   detailed placement      -6.5 core     -16.3         -13 (est.)   \-        \-   56,987 with   2026-12-25-lnk_top-place-5.rst
                                                                                                      macros
2026-12-25  lnk_lane  ECO, SIGNOFF PASS       +62.8 core    0             +11.5        0         0    2,821         2026-12-25-lnk_lane-eco.rst
2026-12-25  lnk_top   clock tree, repaired    -81.9 core    -6,461        +6.5         \-        \-   58,274 with   2026-12-25-lnk_top-route-3.rst
                                                                                                      macros
2026-12-25  lnk_top   global route            -306.6 core   -24,746       -60.9        0         \-   58,386 with   2026-12-25-lnk_top-route-3.rst
                                                                                                      macros
2026-12-25  lnk_top   routed, signed off      -247.4 core   -28,020       -66.9        0         0    58,386 with   2026-12-25-lnk_top-route-3.rst
                                                                                                      macros
2026-12-25  lnk_top   detailed placement      -7.0 core     -34.5         -13.3        \-        \-   \-            2026-12-25-lnk_top-route-4.rst
2026-12-25  lnk_top   clock tree, repaired    -19.7 core    -629          -84.1        \-        \-   57,901 with   2026-12-25-lnk_top-route-4.rst
                                                                                                      macros
2026-12-25  lnk_top   global route            -53.1 core    -2,790        -84.0        0         \-   57,948 with   2026-12-25-lnk_top-route-4.rst
                                                                                                      macros
2026-12-25  lnk_top   routed, before ECO      -90.2 core    -14,286       -83.5        0         0    \-            2026-12-25-lnk_top-route-4.rst
                      (flow's extraction)
2026-12-25  lnk_top   detailed placement      -3.4 core     -22.4         \-           \-        \-   \-            2026-12-25-lnk_top-route-5.rst
2026-12-25  lnk_top   clock tree, repaired    +0.1 core     0             +13.9        \-        \-   \-            2026-12-25-lnk_top-route-5.rst
2026-12-26  lnk_top   global route            -53.1 core    -2,754        -9.2         0         \-   58,016 with   2026-12-25-lnk_top-route-5.rst
                                                                                                      macros
2026-12-26  lnk_top   routed, before ECO      -71.9 core    -7,871        \-           0         0    \-            2026-12-25-lnk_top-route-5.rst
                      (flow's extraction)
2026-12-26  lnk_top   ECO, own flat checks    -71.5 core    -1,315        -53.2 (FF)   0         0    \-            2026-12-25-lnk_top-route-5.rst
2026-12-26  lnk_top   ECO, sign-off timing    -71.5 core    -1,150        +3.1         0         0    \-            2026-12-25-lnk_top-route-5.rst
                      group (FAIL)
2026-12-26  lnk_lane  SIGNOFF PASS (current   +62.8 core    0             +11.5        0         0    2,821         2026-12-26-lnk_lane-resign.rst
                      RTL)
2026-12-26  lnk_lane  SIGNOFF PASS, release   +62.8 core    0             +11.5        0         0    2,821         2026-12-26-lnk_lane-release.rst
                      bars
2026-12-26  lnk_top   global route            -45.7 core    -1,997        -11.4        0         \-   58,039 with   2026-12-26-lnk_top-route-6.rst
                                                                                                      macros
2026-12-26  lnk_top   routed, before ECO      -68.2 core    -3,374        -0.15        0         0    \-            2026-12-26-lnk_top-route-6.rst
                      (flow's extraction)
2026-12-26  lnk_top   ECO (670 violations),   -66.0 core    -1,201        -52.6 (FF)   0         670  \-            2026-12-26-lnk_top-route-6.rst
                      own flat checks
2026-12-26  lnk_top   ECO 3, flow's           -51.3 core    -9,013        -21.0        0         0    \-            2026-12-26-lnk_top-route-6-eco3.rst
                      extraction
2026-12-26  lnk_top   ECO 3, own flat checks  -65.4 core    -17,215       -21.0 (FF)   0         0    \-            2026-12-26-lnk_top-route-6-eco3.rst
2026-12-26  lnk_top   ECO 3, sign-off         -51.3 core    -9,011        -21.0        \-        0    \-            2026-12-26-lnk_top-route-6-eco3.rst
                      (FAIL)
2026-12-26  lnk_top   route-7, detailed       -5.4 core     -38.9         \-           \-        \-   \-            2026-12-26-lnk_top-route-7.rst
                      placement (seeded)
2026-12-26  lnk_top   route-7, global route   -721.0 core   -339,699      -77.7        0         \-   57,993 with   2026-12-26-lnk_top-route-7.rst
                      (GRT-0229 in repair)                                                            macros
2026-12-26  lnk_top   route-8, detailed       -4.0 core     -20.7         \-           \-        \-   \-            2026-12-26-lnk_top-route-7.rst
                      placement (seeded)
2026-12-26  lnk_top   route-8, global route   -131.7 core   -47,050       -99.4        0         \-   58,062 with   2026-12-26-lnk_top-route-7.rst
                      (GRT-0229 in repair)                                                            macros
2026-12-26  lnk_top   ECO 4 (validation),     -89.9 core    -11,342       -16.9        0         0    \-            2026-12-26-lnk_top-route-6-eco4.rst
                      flow's extraction
2026-12-26  lnk_top   ECO 4, own flat checks  -89.9 core    -19,550       -16.9 (FF)   0         0    \-            2026-12-26-lnk_top-route-6-eco4.rst
2026-12-27  lnk_lane  SIGNOFF PASS (clean     +21.1 core    0             +11.5        0         0    2,821         2026-12-27-clean-build.rst
                      build)
2026-12-27  lnk_top   clean build, detailed   -4.8 core     -70.3         -13.4        \-        \-   57,017 with   2026-12-27-clean-build.rst
                      placement                                                                       macros
2026-12-27  lnk_top   clean build, global     -57.5 core    -349.9        \-           0         \-   58,031 with   2026-12-27-clean-build.rst
                      route                                                                           macros
2026-12-27  lnk_top   clean build, routed     -115.7 core   -2,583        -1.1         0         1    \-            2026-12-27-clean-build.rst
                      (ECO's extraction)
2026-12-27  lnk_lane  SIGNOFF PASS with        +21.1 core    0             +11.5        0         0    2,821         2026-12-27-clean-build.rst
                      --release (clean)      
2026-12-27  lnk_top   clean build, after the   -90.4 core    -3,598        +2.06        0         0    \-            2026-12-27-clean-build.rst
                      ECO (flow extraction)  
2026-12-27  lnk_top   clean build, sign-off    -90.4 core    -3,598        met          0         \-   \-            2026-12-27-clean-build.rst
                      (SIGNOFF FAIL)
2026-12-27  lnk_top   clean build, release    -90.4 core    -3,598        met          0         \-   \-            2026-12-27-lnk_top-release.rst
                      bars (SIGNOFF FAIL)
2026-12-27  lnk_top   threshold swap, the     -37.4 core    -116.3        +2.06        0         0    \-            2026-12-27-threshold-swap.rst
                      stage's own timing
2026-12-27  lnk_top   threshold swap,         -37.4 core    -116.3        met          0         \-   \-            2026-12-27-threshold-swap.rst
                      sign-off (FAIL)      
2026-12-27  lnk_top   lane trunk ECO (trial,  \-            \-            \-           \-        \-   \-            2026-12-27-lane-trunk-eco.rst
                      DRT-1231, ended)
2026-12-27  lnk_top   second ECO round, the   -30.1 core    -42.5         +8.83        0         0    \-            2026-12-27-eco-round2.rst
                      stage's own timing
2026-12-27  lnk_top   second ECO round, own   -43.9 core    \-            +6.0 (FF)    0         \-   \-            2026-12-27-eco-round2.rst
                      flat checks (sign-off
                      stopped)
2026-12-28  lnk_top   rebuild without seeds,  -77.3 core    -1,643        -8.58        0         \-   58,031 with   2026-12-27-rx-placement.rst
                      global route                                                                    macros
2026-12-28  lnk_top   receive restripe        -7.0 core     -285.1        -13.56       \-        \-   57,166 with   2026-12-27-rx-placement.rst
                      seeded, detailed                                                                macros
                      placement
2026-12-28  lnk_top   receive restripe        -226.4 core   -138,132      -65.44       0         \-   \-            2026-12-27-rx-placement.rst
                      seeded, global route
                      routed again, no new
                      repair
2026-12-28  lnk_lane  repaired RTL, SIGNOFF   +39.2 core    0             +12.0        0         0    2,747         2026-12-28-link-repairs.rst
                      PASS
2026-12-28  lnk_top   repaired RTL, seeded,   \-            \-            \-           60        \-   \-            2026-12-28-link-repairs.rst
                      first global route
                      (GRT-0116)
2026-12-28  lnk_top   repaired RTL, no        -6.3 core     -33.8         \-           \-        \-   \-            2026-12-28-link-repairs.rst
                      seeds, detailed
                      placement
2026-12-28  lnk_top   repaired RTL, no        -71.2 core    -3,205        -8.80        0         \-   \-            2026-12-28-link-repairs.rst
                      seeds, global route
2026-12-29  lnk_top   repaired RTL, global    -3.5 core     -3.5          +15.00       0         \-   \-            2026-12-29-global-route-rounds.rst
                      route, second round
2026-12-29  lnk_top   repaired RTL, routed,   -56.6 core    -4,404.7      -22.01       0         \-   \-            2026-12-29-global-route-rounds.rst
                      before the ECO
2026-12-29  lnk_top   repaired RTL, after     -77.7 core    -4,583.4      -14.90       0         \-   \-            2026-12-29-global-route-rounds.rst
                      the ECO
2026-12-29  lnk_top   repaired RTL, after     +8.9 core     0             -14.90       0         \-   \-            2026-12-29-global-route-rounds.rst
                      the threshold swap
2026-12-29  lnk_top   repaired RTL, second    -16.3 core    -16.3         +10.28       0         0    12,322        2026-12-29-global-route-rounds.rst
                      ECO round, SIGNOFF
                      FAIL (levels, clocks)
2026-12-29  lnk_lane  repaired RTL, GDS       +39.2 core    0             +12.0        0         0    2,747         2026-12-29-eco-rounds-3-4.rst
                      without timestamps,
                      SIGNOFF PASS release
2026-12-29  lnk_top   repaired RTL, third     +9.1 core     0             +10.36       0         0    \-            2026-12-29-eco-rounds-3-4.rst
                      ECO round (flow)
2026-12-29  lnk_top   fourth ECO round,       -4.9 core     -4.9          +5.61        0         0    \-            2026-12-29-eco-rounds-3-4.rst
                      repeater fed higher
                      (flow, retired)
2026-12-29  lnk_top   fourth ECO round,       -56.3 core    -57.9         -1.26        0         0    \-            2026-12-29-eco-rounds-3-4.rst
                      branch fed higher
                      (flow, retired)
2026-12-29  lnk_top   repaired RTL, third     +9.1 core     0             +10.4        0         0    12,324        2026-12-29-eco-rounds-3-4.rst
                      ECO round, SIGNOFF
                      FAIL (port skew SS)
2026-12-30  lnk_lane  rebuilt, SIGNOFF PASS   +39.2 core    0             +12.0        0         0    2,747         2026-12-30-rebuild-fourth-round.rst
                      (same GDS)
2026-12-30  lnk_top   rebuilt, third ECO      +8.1 core     0             +9.96        0         0    \-            2026-12-30-rebuild-fourth-round.rst
                      round (flow)
==========  ========  ======================  ============  ============  ===========  ========  ===  ============  ===================================
