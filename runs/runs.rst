.. ============================================================================
.. runs.rst
.. Table of implementation runs
.. ============================================================================

==============
Run table
==============

Each run that decided something has a record beside this table. Slacks are in
picoseconds at SS with 5% OCV unless the record says otherwise. Area is the
standard-cell area in square micrometres, without fill and taps.

=====  ==========  ================  =========  =========  =========  ========  ====  ========
Run    Level       Stage reached     WNS (ps)   TNS (ns)   Hold (ps)  Overflow  DRC   Area
=====  ==========  ================  =========  =========  =========  ========  ====  ========
r01    tdr_lane    synthesis, P=12   -119 est.  n/a        n/a        n/a       n/a   3,724
r01    top         synthesis, P=12   +9 est.    n/a        n/a        n/a       n/a   7,707
r02    tdr_lane    detail place      +11.5      0          n/a        n/a       n/a   n/a
r02    top         detail place      +60.1      0          n/a        n/a       n/a   n/a
r03    tdr_lane    GDS               +20.4      0          +10.2      0         0     4,591
r03    top         GDS               +36.4      0          -101.0     0         0     3,660
r04    tdr_lane    GDS               +19.8      0          +11.3      0         0     4,588
r04    top         GDS               +33.5      0          -101.3     0         0     3,620
r05    tdr_lane    sign-off, PASS    +21.0      0          +10.6      0         0     4,588
r05    top         sign-off, FAIL    +36.8      0          -101.3     0         0     3,604
r06    top         ECO, sign-off     +35.2      0          -101.3     0         0     3,627
r07    tdr_lane    sign-off, FAIL    +9.2       0          +9.4       0         0     4,719
r07    top         sign-off, FAIL    +13.5      0          +12.2      0         0     3,889
r08    tdr_lane    release, PASS     +9.2       0          +9.4       0         0     4,719
r08    top         release, OPEN     +13.5      0          +12.2      0         0     3,889
r09    tdr_lane    release, PASS     +40.3      0          +9.3       0         0     4,506
r09    top         release, PASS     +47.8      0          +11.4      0         0     2,946
r10    tdr_lane    release, PASS     +40.3      0          +9.3       0         0     4,506
r10    top         release, PASS     +47.8      0          +11.4      0         0     2,946
r10    lane ram16  release, PASS     +30.3      0          +9.6       0         0     4,498
r10    top ram16   release, PASS     +32.1      0          +8.6       0         0     3,041
r11    tdr_lane    sign-off, PASS    +38.6      0          +9.5       0         0     4,545
r11    top         sign-off, PASS    +52.2      0          +8.8       0         0     2,964
r11    lane ram16  sign-off, PASS    +22.3      0          +9.2       0         0     4,547
r11    top ram16   sign-off, PASS    +24.5      0          +8.9       0         0     3,104
r12    tdr_lane    release, PASS     +38.6      0          +9.5       0         0     4,545
r12    top         release, PASS     +52.4      0          +11.2      0         0     2,971
r12    lane ram16  release, PASS     +22.3      0          +9.2       0         0     4,547
r12    top ram16   release, PASS     +24.5      0          +8.9       0         0     3,104
r13    top         ECO, --only       +52.4      0          +11.2      0         0     2,971
r13    top ram16   route, --only     +63.5      0          +10.1      0         0     3,200
r14    top         sign-off, PASS    +52.4      0          +11.2      0         0     2,971
r14    top ram16   --only, record    +63.5      0          +10.1      0         0     3,200
r15    tdr_lane    release, PASS     +38.6      0          +9.5       0         0     4,545
r15    top         release, PASS     +52.4      0          +11.2      0         0     2,971
r15    lane ram16  release, PASS     +22.3      0          +9.2       0         0     4,547
r15    top ram16   release, PASS     +63.5      0          +10.1      0         0     3,200
r16    tdr_lane    sign-off, PASS    +19.1      0          +9.4       0         0     4,561
r16    lane ram16  sign-off, PASS    +25.7      0          +8.7       0         0     4,559
r16    top         sign-off, PASS    +75.9      0          +11.9      0         0     2,979
r16    top ram16   sign-off, PASS    +14.3      0          +8.7       0         0     3,093
r17    tdr_lane    release, PASS     +19.1      0          +9.4       0         0     4,561
r17    top         release, PASS     +75.9      0          +11.9      0         0     2,979
r17    lane ram16  release, PASS     +25.7      0          +8.7       0         0     4,559
r17    top ram16   release, PASS     +14.3      0          +8.7       0         0     3,093
r18    tdr_lane    sign-off, PASS    +19.1      0          +9.4       0         0     4,561
r18    lane ram16  sign-off, PASS    +25.7      0          +8.7       0         0     4,559
r18    top         sign-off, PASS    +33.1      0          +12.8      0         0     3,038
r18    top ram16   sign-off, PASS    +63.9      0          +9.3       0         0     3,109
r19    tdr_lane    release, PASS     +19.1      0          +9.4       0         0     4,561
r19    top         release, PASS     +33.1      0          +12.8      0         0     3,038
r19    lane ram16  release, PASS     +25.7      0          +8.7       0         0     4,559
r19    top ram16   release, PASS     +63.9      0          +9.3       0         0     3,109
=====  ==========  ================  =========  =========  =========  ========  ====  ========
