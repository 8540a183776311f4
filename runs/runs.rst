..
   ============================================================================
   runs.rst : table of layout and synthesis runs
   ============================================================================

=====================
ROMANSH-PDP run table
=====================

Each run that decided something is listed in the following table, with the
stage it reached and its figures at the slow corner (ss_100C_1v60, 5% derate,
0.36 ns setup uncertainty). Timing before the clock tree uses ideal clocks and
placement estimates of the wires. SRAM timing rests on a typical-only view with
a 10% derate and is an estimate. The commit is the one whose files the run
used, and the record gives the details.

.. table:: Runs

   ====== ========= ================= ======== ======== ======= ========= ===== ========= ========= =====================
   Run    Commit    Stage             WNS ns   TNS ns   Hold ns Overflow  DRC   Cells     Area um2  Record
   ====== ========= ================= ======== ======== ======= ========= ===== ========= ========= =====================
   L1     eec99bf   lane alone        +1.24    0.00     +0.92   n/a       n/a   1,165     11,312    Halftone lane timing trial
   P1     d78b005   legal placement   -1.01    -2.87    +0.36   n/a       n/a   50,378    675,349   First synthesis and placement
   P2     10880a2   legal placement   0.00     0.00     +0.36   n/a       n/a   50,378    678,465   First synthesis and placement
   C1     5d3ff90   clock tree        +0.77    0.00     +0.10   38,069    n/a   50,378    n/a       Ring-street congestion and first routing
   R1     76a83b2   routed, GDS       +0.85    0.00     +0.09   223       0     50,378    734,927   Ring-street congestion and first routing
   S1     76a83b2   whole sign-off    +0.949   0.00     +0.081  223       7     50,612    707,423   First whole sign-off run and ECO
   S2     01932e6   whole sign-off    +0.948   0.00     +0.081  223       3     50,612    708,283   First whole sign-off run and ECO
   S3     edfa234   SIGNOFF PASS      +0.948   0.00     +0.081  223       0     50,612    708,283   First whole sign-off run and ECO
   L2     3f89800   lane alone        +1.74    0.00     n/a     n/a       n/a   1,286     n/a       Halftone lane timing trial
   S4     bed943d   whole sign-off    n/a      n/a      n/a     n/a       n/a   n/a       n/a       Third review, frozen outline and north revision
   R2     b483b1e   routed, GDS       +0.315   0.00     +0.097  1,036     0     51,666    759,314   Third review, frozen outline and north revision
   N1     b483b1e   north, routed     +0.439   0.00     +0.094  1,808     0     51,666    n/a       Third review, frozen outline and north revision
   S5     b483b1e   whole sign-off    n/a      n/a      n/a     n/a       n/a   n/a       n/a       Third review, frozen outline and north revision
   S5N    b483b1e   north sign-off    n/a      n/a      n/a     1,808     n/a   n/a       n/a       Third review, frozen outline and north revision
   R3     de4d079   routed, GDS       +0.231   0.00     +0.098  2,310     0     51,666    766,150   Third review, frozen outline and north revision
   N2     de4d079   north, routed     +0.43    0.00     +0.10   n/a       0     51,666    n/a       Third review, frozen outline and north revision
   N3     a325e1a   north, routed     +0.427   0.00     +0.102  2,167     0     51,666    754,004   Third review, frozen outline and north revision
   S6     854158f   whole sign-off    +0.291   0.00     +0.082  2,310     0     51,657    737,171   Third review, frozen outline and north revision
   R4     f7dfc66   routed, GDS       +0.228   0.00     +0.098  2,310     0     51,666    766,345   Third review, frozen outline and north revision
   N4     f7dfc66   north, routed     +0.427   0.00     +0.102  2,167     0     51,666    753,803   Third review, frozen outline and north revision
   S7     f7dfc66   whole sign-off    n/a      n/a      n/a     2,310     n/a   n/a       n/a       Third review, frozen outline and north revision
   R5     369122b   routed, GDS       +0.631   0.00     +0.098  2,176     0     51,666    767,925   Third review, frozen outline and north revision
   N5     369122b   north, routed     +0.444   0.00     +0.092  2,437     0     51,666    759,351   Third review, frozen outline and north revision
   S8     369122b   whole sign-off    n/a      n/a      n/a     2,176     n/a   n/a       n/a       Third review, frozen outline and north revision
   R6     a312686   routed, GDS       +0.635   0.00     +0.098  2,176     0     51,666    768,149   Third review, frozen outline and north revision
   N6     a312686   north, routed     +0.448   0.00     +0.092  2,437     0     51,666    759,441   Third review, frozen outline and north revision
   S9     a312686   SIGNOFF PASS      +0.679   0.00     +0.100  2,176     0     51,657    739,170   Third review, frozen outline and north revision
   S10    a312686   north, PASS       +0.499   0.00     +0.082  2,437     0     51,657    734,874   Third review, frozen outline and north revision
   P3     a5e098c   placement trial   n/a      n/a      n/a     1,815     n/a   51,666    n/a       Routing margin, fabric reset and path groups
   P4     a5e098c   clock tree trial  n/a      n/a      n/a     932       n/a   51,666    n/a       Routing margin, fabric reset and path groups
   P5     a5e098c   placement trial   n/a      n/a      n/a     753       n/a   51,666    n/a       Routing margin, fabric reset and path groups
   P6     a5e098c   clock tree trial  n/a      n/a      n/a     1,596     n/a   51,666    n/a       Routing margin, fabric reset and path groups
   P7     a5e098c   clock tree trial  n/a      n/a      n/a     500       n/a   51,666    n/a       Routing margin, fabric reset and path groups
   R7     f6ab0b5   routed, GDS       +0.672   0.00     +0.096  519       0     51,666    760,055   Routing margin, fabric reset and path groups
   R8     3f0b7b8   routed, GDS       +0.664   0.00     +0.100  291       0     51,666    760,541   Routing margin, fabric reset and path groups
   N7     3f0b7b8   north, routed     +0.489   0.00     +0.100  3,054     0     51,666    760,676   Routing margin, fabric reset and path groups
   N8     3f0b7b8   north, routed     n/a      n/a      n/a     4,499     n/a   51,666    n/a       Routing margin, fabric reset and path groups
   N9     ca93137   north, routed     +0.238   0.00     +0.097  3,180     0     51,666    755,995   Routing margin, fabric reset and path groups
   S11    5dabc3c   whole sign-off    +0.727   0.00     +0.090  291       0     51,657    731,562   Routing margin, fabric reset and path groups
   S12    d461416   north, PASS       +0.346   0.00     +0.090  3,180     0     51,657    731,428   Routing margin, fabric reset and path groups
   S13    e19fcd2   release, PASS     +0.727   0.00     +0.090  291       0     51,657    731,562   Routing margin, fabric reset and path groups
   S14    e19fcd2   north, release    +0.346   0.00     +0.090  3,180     0     51,657    731,428   Routing margin, fabric reset and path groups
   R9     09ff054   routed, GDS       +0.858   0.00     +0.099  2,748     0     42,656    n/a       Power recovery and hand-off findings
   N10    09ff054   north, routed     +0.388   0.00     +0.115  11,144    0     42,656    n/a       Power recovery and hand-off findings
   W1     09ff054   power check       n/a      n/a      n/a     2,748     n/a   42,647    n/a       Power recovery and hand-off findings
   W2     09ff054   north power       n/a      n/a      n/a     11,144    n/a   42,647    n/a       Power recovery and hand-off findings
   R10    acc2eee   routed, GDS       +0.018   0.00     +0.095  2,201     0     42,656    n/a       Power recovery and hand-off findings
   R11    acc2eee   routed, GDS       +0.351   0.00     +0.099  3,103     0     42,656    n/a       Power recovery and hand-off findings
   R12    acc2eee   placement         -4.42    n/a      n/a     n/a       n/a   42,656    n/a       Power recovery and hand-off findings
   R13    7f884fc   global route      +0.296   0.00     +0.100  failed    n/a   42,656    n/a       Power recovery and hand-off findings
   R14    51b4b7e   routed, GDS       +0.312   0.00     +0.102  3,333     0     42,656    723,414   Power recovery and hand-off findings
   N11    51b4b7e   north, routed     +0.140   0.00     +0.099  8,547     0     42,656    n/a       Power recovery and hand-off findings
   S15    51b4b7e   SIGNOFF PASS      +0.264   0.00     +0.091  3,333     0     42,647    694,435   Power recovery and hand-off findings
   S16    51b4b7e   north sign-off    n/a      n/a      n/a     8,547     n/a   42,647    n/a       Power recovery and hand-off findings
   N12    51b4b7e   north, routed     +0.140   0.00     +0.099  8,547     0     42,656    n/a       Power recovery and hand-off findings
   N13    bf6cfc5   north, routed     +0.525   0.00     +0.095  7,556     0     42,656    724,198   Power recovery and hand-off findings
   N14    4c1c118   north, routed     +0.538   0.00     +0.098  6,935     0     42,656    716,933   Power recovery and hand-off findings
   N15    631bc39   north, routed     +0.123   0.00     +0.095  6,672     0     42,656    739,489   Power recovery and hand-off findings
   S15R   4c1c118   record, base      +0.264   0.00     +0.091  3,333     0     42,647    694,435   Power recovery and hand-off findings
   S16R   4c1c118   record, north     +0.599   0.00     +0.093  6,935     n/a   42,647    692,365   Power recovery and hand-off findings
   S17    631bc39   release, PASS     +0.264   0.00     +0.091  3,333     0     42,647    694,435   Power recovery and hand-off findings
   S18    631bc39   north, release    +0.599   0.00     +0.093  6,935     0     42,647    692,365   Power recovery and hand-off findings
   N16    b6ee83c   north, routed     +0.580   0.00     +0.098  6,935     0     42,656    717,040   Power recovery and hand-off findings
   S20R   b6ee83c   record, north     +0.607   0.00     +0.093  6,935     0     42,647    692,473   Power recovery and hand-off findings
   S19    46c548b   release, PASS     +0.264   0.00     +0.091  3,333     0     42,647    694,435   Power recovery and hand-off findings
   S20    46c548b   north, release    +0.607   0.00     +0.093  6,935     0     42,647    692,473   Power recovery and hand-off findings
   F1     8916164   global route      -5.058   -78.57   n/a     14,582    n/a   42,656    n/a       Spare cells, re-fitted outline and margins
   F2     8916164   routed            +0.700   0.00     +0.066  4,648     0     42,656    n/a       Spare cells, re-fitted outline and margins
   F3     8916164   global route      n/a      n/a      n/a     5,687     n/a   42,656    n/a       Spare cells, re-fitted outline and margins
   F4     8916164   global route      -0.617   -1.30    n/a     4,667     n/a   42,656    n/a       Spare cells, re-fitted outline and margins
   F5     8916164   global route      -0.979   -21.07   n/a     13,475    n/a   42,656    n/a       Spare cells, re-fitted outline and margins
   R15    64683f1   routed            n/a      n/a      n/a     5,675     0     42,656    n/a       Spare cells, re-fitted outline and margins
   N17    64683f1   north, routed     n/a      n/a      n/a     8,186     0     42,656    n/a       Spare cells, re-fitted outline and margins
   R16    7e90e3a   ECO, 12 left      n/a      n/a      n/a     5,544     0     42,656    n/a       Spare cells, re-fitted outline and margins
   N18    7e90e3a   north, GDS        n/a      n/a      n/a     10,189    0     42,656    n/a       Spare cells, re-fitted outline and margins
   F6     a4bd469   routed            +0.449   0.00     +0.087  4,301     0     42,656    n/a       Spare cells, re-fitted outline and margins
   R17    43058da   routed, GDS       +0.344   0.00     +0.089  4,301     0     42,656    740,583   Spare cells, re-fitted outline and margins
   N19    43058da   north, ECO        -0.189   -0.19    +0.099  9,075     0     42,656    n/a       Spare cells, re-fitted outline and margins
   N20    97fa6d3   north, routed     +0.059   0.00     +0.100  9,075     0     42,656    739,885   Spare cells, re-fitted outline and margins
   S21R   97fa6d3   record, PASS      +0.400   0.00     +0.087  4,301     0     42,647    712,366   Spare cells, re-fitted outline and margins
   S22R   97fa6d3   north, stopped    +0.142   0.00     +0.095  9,075     n/a   42,647    n/a       Spare cells, re-fitted outline and margins
   N21    d9befb5   north, routed     +0.148   0.00     -0.176  20,468    0     42,656    n/a       Spare cells, re-fitted outline and margins
   N22    d9befb5   north, ECO        -0.239   -0.24    +0.059  6,774     n/a   42,656    n/a       Spare cells, re-fitted outline and margins
   S21    d9befb5   release, PASS     +0.400   0.00     +0.087  4,301     0     42,647    712,366   Spare cells, re-fitted outline and margins
   S22    d9befb5   north, release    +0.142   0.00     +0.095  9,075     0     42,647    715,942   Spare cells, re-fitted outline and margins
   S23R   d9befb5   north, record     +0.142   0.00     +0.095  9,075     n/a   42,647    715,942   Spare cells, re-fitted outline and margins
   N23    4606cea   north, ECO failed +0.266   0.00     +0.066  13,410    n/a   42,656    n/a       Spare cells, re-fitted outline and margins
   N24    4606cea   north, stopped    n/a      n/a      n/a     16,578    n/a   42,656    n/a       Spare cells, re-fitted outline and margins
   N25    4606cea   north, GDS        +0.386   0.00     +0.105  10,098    n/a   42,656    n/a       Spare cells, re-fitted outline and margins
   R18    4606cea   routed, stopped   +0.486   0.00     -0.045  10,127    n/a   42,656    n/a       Spare cells, re-fitted outline and margins
   N26    4606cea   north, ECO failed +0.229   0.00     +0.089  6,936     n/a   42,656    n/a       Spare cells, re-fitted outline and margins
   N27    4606cea   north, GDS        +0.329   0.00     +0.098  8,311     n/a   42,656    n/a       Spare cells, re-fitted outline and margins
   R19    215e5e6   ECO failed        -0.789   -9.98    +0.088  9,631     n/a   42,656    n/a       Spare cells, re-fitted outline and margins
   N28    215e5e6   north, GDS        +0.078   0.00     +0.101  15,815    n/a   42,656    n/a       Spare cells, re-fitted outline and margins
   N29    2f74390   north, GDS        +0.150   0.00     +0.050  9,193     n/a   42,656    n/a       Hold padding and the north floorplan check
   N30    2f74390   north, stopped    +0.694   0.00     +0.054  n/a       n/a   42,656    n/a       Hold padding and the north floorplan check
   N31    2f74390   north, placed     n/a      n/a      n/a     n/a       n/a   42,656    n/a       Hold padding and the north floorplan check
   N32    2f74390   north, stopped    +0.049   0.00     +0.057  n/a       n/a   42,656    n/a       Hold padding and the north floorplan check
   N33    2f74390   north, GDS        +0.622   0.00     +0.054  10,669    n/a   42,656    n/a       Hold padding and the north floorplan check
   N34    2f74390   north, GDS        +0.357   0.00     +0.062  9,694     n/a   42,656    n/a       Hold padding and the north floorplan check
   N35    2f74390   north, GDS        +0.343   0.00     +0.101  9,694     n/a   42,656    n/a       Hold padding and the north floorplan check
   N36    2f74390   north, ECO        +0.585   0.00     +0.101  12,139    n/a   42,656    n/a       Hold padding and the north floorplan check
   N37    2f74390   north, GDS        +0.390   0.00     +0.100  13,313    n/a   42,656    n/a       Hold padding and the north floorplan check
   N38    2f74390   north, GDS        +0.010   0.00     +0.101  11,700    n/a   42,656    n/a       Hold padding and the north floorplan check
   N39    2f74390   north, tree       +0.840   0.00     +0.100  n/a       n/a   42,656    n/a       Hold padding and the north floorplan check
   N40    2f74390   north, tree       +0.450   0.00     +0.100  n/a       n/a   42,656    n/a       Hold padding and the north floorplan check
   N41    f1185a1   north, GDS        +0.357   0.00     +0.062  9,694     n/a   42,656    n/a       Hold padding and the north floorplan check
   S25R   cf0b3b3   record, north     +0.443   0.00     +0.025  9,694     n/a   42,647    698,658   Hold padding and the north floorplan check
   S24    1605535   release, PASS     +0.400   0.00     +0.087  4,301     0     42,647    712,366   Hold padding and the north floorplan check
   S25    1605535   north, release    +0.443   0.00     +0.025  9,694     0     42,647    698,658   Hold padding and the north floorplan check
   T1     1605535   timing probe      n/a      n/a      +0.053  n/a       n/a   42,656    n/a       Hold padding and the north floorplan check
   N42    cb5ebc5   north, GDS        +0.358   0.00     +0.062  9,694     n/a   42,656    n/a       Hold padding and the north floorplan check
   S26R   cb5ebc5   record, north     +0.389   0.00     +0.025  9,694     n/a   42,647    698,656   Hold padding and the north floorplan check
   S27    3c29eca   release, PASS     +0.400   0.00     +0.087  4,301     0     42,647    712,366   Hold padding and the north floorplan check
   S28    3c29eca   north, release    +0.389   0.00     +0.025  9,694     0     42,647    698,656   Hold padding and the north floorplan check
   M1     f97c109   north change      -9.130   -125.65  -0.977  n/a       n/a   30 spares n/a       Release 1.3: BLANK and METAL_REV in the metal masks
   M2     f97c109   base change       -2.666   -2.67    +0.067  n/a       n/a   36 spares n/a       Release 1.3: BLANK and METAL_REV in the metal masks
   M2     f97c109   north change      -3.503   -3.50    +0.026  n/a       n/a   36 spares n/a       Release 1.3: BLANK and METAL_REV in the metal masks
   M4     f97c109   base change       -0.291   -0.29    +0.068  n/a       n/a   42 spares n/a       Release 1.3: BLANK and METAL_REV in the metal masks
   M4     f97c109   north change      -0.774   -0.96    +0.017  n/a       n/a   42 spares n/a       Release 1.3: BLANK and METAL_REV in the metal masks
   M5     f97c109   base change       -0.905   -0.91    +0.066  n/a       n/a   44 spares n/a       Release 1.3: BLANK and METAL_REV in the metal masks
   M5     f97c109   north change      -1.006   -8.22    +0.024  n/a       n/a   44 spares n/a       Release 1.3: BLANK and METAL_REV in the metal masks
   M6     f97c109   base change       +0.342   0.00     +0.068  n/a       0     47 spares n/a       Release 1.3: BLANK and METAL_REV in the metal masks
   M7     cff34c2   base change       +0.342   0.00     +0.068  n/a       0     47 spares n/a       Release 1.3: BLANK and METAL_REV in the metal masks
   M7     cff34c2   north change      -0.214   -0.21    +0.019  n/a       0     47 spares n/a       Release 1.3: BLANK and METAL_REV in the metal masks
   C2     a9cf92f   CI, edit list     n/a      n/a      n/a     n/a       n/a   47 spares n/a       Release 1.3: BLANK and METAL_REV in the metal masks
   S29    a9cf92f   ECO record, FAIL  +0.394   0.00     +0.067  n/a       0     42,912    712,366   Release 1.3: BLANK and METAL_REV in the metal masks
   S30    a9cf92f   north ECO, FAIL   -0.002   n/a      -0.002  n/a       0     42,912    698,656   Release 1.3: BLANK and METAL_REV in the metal masks
   R20    98127a2   routed, GDS       +0.638   0.00     +0.102  4,441     0     43,803    n/a       Release 1.3: repairs and a new layout of both revisions
   N43    98127a2   north, GDS        +0.705   0.00     +0.020  5,339     0     43,803    n/a       Release 1.3: repairs and a new layout of both revisions
   S31    98127a2   whole sign-off    +0.746   0.00     +0.102  4,441     0     43,803    715,180   Release 1.3: repairs and a new layout of both revisions
   S32    98127a2   north sign-off    +0.739   0.00     +0.008  5,339     0     43,803    703,390   Release 1.3: repairs and a new layout of both revisions
   R21    9053435   stopped, sign-off n/a      n/a      n/a     n/a       n/a   n/a       n/a       Release 1.3: repairs and a new layout of both revisions
   R22    8da25a1   routed, GDS       +0.242   0.00     +0.098  4,962     0     43,774    n/a       Release 1.3: repairs and a new layout of both revisions
   N45    8da25a1   north, GDS        +0.516   0.00     +0.056  7,806     0     43,774    n/a       Release 1.3: repairs and a new layout of both revisions
   S33    8da25a1   whole sign-off    +0.283   0.00     +0.095  4,962     0     43,774    719,530   Release 1.3: repairs and a new layout of both revisions
   S34    8da25a1   north sign-off    +0.660   0.00     -0.008  7,806     0     43,774    704,850   Release 1.3: repairs and a new layout of both revisions
   R23    fd00f22   routed, GDS       +0.143   0.00     +0.098  4,962     0     43,774    n/a       Release 1.3: repairs and a new layout of both revisions
   N46    fd00f22   north, GDS        +0.522   0.00     +0.055  7,806     0     43,774    n/a       Release 1.3: repairs and a new layout of both revisions
   S36R   fd00f22   north, stopped    n/a      n/a      -0.008  7,806     n/a   43,774    n/a       Release 1.3: repairs and a new layout of both revisions
   R24    c9c35cc   routed, GDS       +0.297   0.00     +0.098  4,962     0     43,774    n/a       Release 1.3: repairs and a new layout of both revisions
   N48    c9c35cc   north, GDS        +0.521   0.00     +0.101  7,806     0     43,774    n/a       Release 1.3: repairs and a new layout of both revisions
   S37R   c9c35cc   record, PASS      +0.357   0.00     +0.095  4,962     0     43,774    719,599   Release 1.3: repairs and a new layout of both revisions
   N49    158eaa6   north, GDS        +0.168   0.00     +0.101  8,559     0     43,774    n/a       Release 1.3: repairs and a new layout of both revisions
   N50    3de68d3   north, GDS        +0.747   0.00     +0.101  10,518    0     43,774    n/a       Release 1.3: repairs and a new layout of both revisions
   N51    1e189be   north, GDS        +0.266   0.00     +0.073  7,425     0     43,774    n/a       Release 1.3: repairs and a new layout of both revisions
   S38R   1e189be   record, north     +0.374   0.00     +0.053  7,425     0     43,774    703,021   Release 1.3: repairs and a new layout of both revisions
   R25    b8c9734   routed, GDS       +0.297   0.00     +0.098  4,962     0     43,774    n/a       Release 1.3: repairs and a new layout of both revisions
   N52    b8c9734   north, GDS        +0.266   0.00     +0.073  7,425     0     43,774    n/a       Release 1.3: repairs and a new layout of both revisions
   S39    b8c9734   release, PASS     +0.357   0.00     +0.095  4,962     0     43,774    719,599   Release 1.3: repairs and a new layout of both revisions
   S40    b8c9734   release, north    +0.374   0.00     +0.053  7,425     0     43,774    703,021   Release 1.3: repairs and a new layout of both revisions
   ====== ========= ================= ======== ======== ======= ========= ===== ========= ========= =====================

Cells are those of the synthesized netlist, and area is the placed standard-cell
area with taps and repair cells (the design area less the nine macros). From
the clock tree on, hold is the worst of the slow and fast corners, and from
routing on the timing uses extracted parasitics. Overflow is counted over the
capacity that the router holds back, and C1 stopped at global routing. The S
runs are the sign-off command's own figures: DRC is the kit's deck, cells are
those of its synthesized-netlist count, and area is its placed cell area
without taps. Overflow and DRC are given from global routing on.

R10 to R13 and N12 used settings that were not committed at the time: R10
started the units at single points, R11 spread them over their boxes (the
committed form, with the reset tree held to the end), R12 started the lanes
east of the corner and was stopped after placement, R13 started the error
store under channel 1 and stopped in global routing, and N12 ran five ECO
rounds. W1 and W2 are the sign-off command's power check alone on R9 and N10.
S16 was stopped once its electrical check had failed on one slew. S15R and
S16R ran the checks that give the recorded figures, with ``--record``, on the
layouts of R14 and N14, and S16R failed the electrical check. S18 failed on
the same check alone, so the north revision of release 1.1 is not signed off.
N15 limited the clock tree's wires to 300 um, a setting that was not
committed, and failed the floorplan check (west column at 70.27%). S15's own
checks stopped at the macro tie check, which did not yet follow the SRAM
clock gates, and were run again after its fix.

N16 is N14 with the ECO's clock-net split, which took the north revision's
stretched tree net apart (its other stages were unchanged), and S20R renewed
the north revision's recorded figures from it with ``--record``. Both ran in a
working tree of 631bc39 whose ECO script equalled that of b6ee83c, and the
release runs S19 and S20 repeat their layouts byte for byte. S19 and S20 are
the release runs of release 1.1, S17 and S18 those of its first release
commit, 631bc39.

N23 to N28, R18 and R19 ran after release 1.2's release runs, from its base
placement, with the optional settings of 4606cea (R19 and N28: 215e5e6) given on ``make``'s command
line. Their figures are the flow's own: N23, N26 and R18 at the routing
stage, since their ECOs failed or were stopped, and N25 and N27 at the
finish: N25's ECO reported one violation left and its floorplan check failed
on the column and the utilization, N27's ECO left none and its floorplan
check failed on the utilization alone, and N28's passed on a base (R19)
whose ECO failed. R19's figures are at the routing stage. N24 was stopped in its first ECO
round.

S4 failed on the committed feed points, which the new outline had changed, and
on a bench of 16 runs, over the sign-off command's 12. S5 was stopped before
its end by a restart of the machine, and S5N failed on taps and on the frozen
logic. S6 failed on slew only, S7 was stopped once it failed on the same slew,
and S8 was stopped once it failed on one antenna. S11 failed on the sdc check
alone, because the settings gained ``hresetn``'s port budget only after it
had started, and run S11R renewed that check and the simulation checks on the
final testbench. R7 placed the corner ceiling under ``u_map`` only, a setting
that was not committed, N8 was built through routing only, and N7 failed the
floorplan check. The P runs from P3 on are trials of placement settings on R6's
stitched netlist, judged by a global route with the clock nets left out or
after the clock tree, and their overflow is the best of the variants that the
record lists. Each is described in its record. The N runs are the north
revision, and their area is on its own outline.

The F runs are floorplan trials of release 1.2's re-fitted outline, each in
a build folder of its own with the street and channel widths of its record
given on the command line, and were stopped after the global route or after
routing. R15 and N17 held the skew delay rows in the band for the
first time and were stopped in the ECO, whose clock-net split then failed on
a net that a clock gate drives. R16 and N18 added the calibrated extraction;
R16's ECO left 12 slew violations, which the clock gate sizing removed in R17.
N19 ended its ECO with one slew violation after five rounds, N20 is N19 with
the split of detoured nets, and S22R, its record run, was stopped once the
floorplan check had failed on N20's west column and channel 1. N21 and N22
started the shadow configuration in the band, N21 between lanes 3 and 4 and
N22 under the west column, with settings that were not committed; N21 was
stopped after routing, and N22's ECO left 16 violations. The overflow of every release 1.2 run is the
router's total after the routing stage's repairs, except F1, F3 to F5 and
R15, whose first route is given.

S21 and S22 are the release runs of release 1.2, in a clean clone of
d9befb5; S21 passed and S22 failed on the floorplan check's planted fault.
S23R renewed the north revision's recorded figures with ``--record --only``
on the checks that give them, in the same clone while S22 ran, so S22's
record check read its rows.

N29 to N40 ran in work trees whose flow files equal commit 2f74390's, with
their settings on make's command line, and N41 rebuilt N34 from a clean work
tree of commit f1185a1, byte for byte. S25R renewed the north rows on N34's
layout with ``--record --only`` on the checks that give them. S24 and S25 are
the release runs of commit 1605535: S24 passed, and S25 failed on one check,
the faults check, whose clean run of the macro tie check failed on two tied
SRAM pins that the ECO had buffered. T1 timed S25's north layout at the fast
corner with that corner alone loaded (its hold figure is the flow's, not
sign-off's). N42 ran the ECO and finish stages again on S25's routed
databases with the ECO's tie fix; the base's layout came out byte-identical.
S26R renewed the north rows on N42's layout, and S27 and S28 are the release
runs of commit 3c29eca, the release commit of release 1.2.

M1 to M7 are the layouts of release 1.3's metal-only change on release 1.2's
layouts, each from the frozen flow's finished database of its revision.
Their figures are the flow's own timing of the patched layout, setup at the
slow corner and hold at the fast one, with sign-off's parasitics for M1's
north revision alone; the cell column gives the spares used. M1 to M6 ran in
the working tree on top of f97c109 before the change's scripts were
committed, each with the edit list that its record row gives, and M3's list
was dropped on its equivalence check without timing. M6's north route left a
short and is not timed. C2 is continuous integration's check of M7's edit
list on the placed netlist. S29 and S30 are the sign-off runs of M7 with the
change's configurations; neither passes (run record "Release 1.3: BLANK and
METAL_REV in the metal masks", section 5).


R20 to R25 and N43 to N52 are the layouts of release 1.3, laid out anew from
its repaired RTL, each built by ``make signoff`` from synthesis on; their flow
figures are the finished layout's, setup at the slow corner and hold at the
fast one. R21 and N44 were stopped in sign-off, and a north layout of
84a2301 (N47) during the ECO, for later commits. S35R, the record run of R23,
was stopped once S36R had failed on hold. N48 to N50 failed the floorplan
check on channel 0, and N49's sign-off run, which passed, is not recorded.
S37R and S38R are the record runs whose figures ``runs/signoff.csv`` holds,
and S39 and S40, both SIGNOFF PASS, the release runs of a clean clone of
commit b8c9734, whose layouts R25 and N52 equal R24 and N51 in the flow's slack
and in every figure that the record holds. A first release run of that clone was cut in sign-off
by a stop of the machine, and is not recorded (run record "Release 1.3:
repairs and a new layout of both revisions").
