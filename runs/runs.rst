Runs
====

Each run that decided something has a record beside this table. Timing is setup and hold at SS
(0.63 V, 100 C) with the functional constraints; before the clock tree the clocks are ideal. Area is
the cell area with taps and SRAMs; utilization is over the core. Overflow is from a global route and
the DRC count from detailed routing. From run 010 on, hold is the worst of SS and FF.

=== ======================= ========== ========= ========= ================== === ================== =======
run stage reached           WNS (ps)   TNS (ps)  hold (ps) overflow           DRC area (um2)         commit
=== ======================= ========== ========= ========= ================== === ================== =======
001 synthesis               -54 (est.) not given not given not run            --  8,919 (cells only) ced7440
002 global placement        -119.3     -703.2    not given 1.03 (placer est.) --  10,358 (57.4%)     05f4a4f
002 detailed placement      +28.4      0         +22.0     not run            --  10,330 (57.4%)     05f4a4f
003 floorplan check failing --         --        --        --                 --  --                 05f4a4f
004 trial clock tree        -201.6     -483.9    -51.5     not run            --  not given          ff17f14
005 global placement        -52.3      -232.2    not given not run            --  11,503 (57%)       105b4a0
005 detailed placement      +76.6      0         +21.4     not run            --  11,504 (57%)       105b4a0
006 trial global route      met        0         +21.2     214 tracks         --  11,504 (57%)       f4616d6
007 detailed placement      +57.5      0         +22.2     not run            --  11,507 (57%)       fc29ddd
008 detailed placement      +112.9     0         +22.2     not run            --  11,496 (57%)       8a6c5d9
009 scan shift check, pass  --         --        --        --                 --  --                 932c7be
009 xprop check, pass       --         --        --        --                 --  --                 7462d58
009 SLVT share 9.2%, pass   --         --        --        --                 --  --                 932c7be
010 clock tree              +76.2      0         +15.0     not run            --  11,991 (60%)       7462d58
010 global route            +52.0      0         +15.0     62 tracks          --  12,100 (60%)       7462d58
010 detailed route, fill    +94.9      0         +11.3     62 tracks          0   12,100 (60%)       7462d58
010 sign-off (FAIL)         +150.6     0         +10.5     62 tracks          0   12,100 (60.2%)     7462d58
010 routed, RTL bddbc89     +87.6      0         +13.1     0                  0   12,326 (60%)       854fc4a
011 idle power 12.2%, pass  --         --        --        --                 --  --                 7462d58
012 sign-off FAIL, stale    +105.2     0         +11.1     57 tracks          0   12,326 (60.4%)     854fc4a
013 sign-off (PASS)         +105.2     0         +11.1     57 tracks          0   12,326 (60.4%)     854fc4a
014 groute check FAIL       --         --        --        187 / 112 tracks   --  12,326 (60%)       58992f0
015 groute, platform        --         --        --        60 tracks          --  --                 c13f2c7
016 hold buffers 2,944      --         --        --        --                 --  --                 af62d37
019 detailed placement      +103.0     0         +21.3     not run            --  11,635 (57%)       ed67917
019 clock tree              +81.6      0         +15.0     not run            --  11,927 (58%)       ed67917
019 global route            +50.1      0         +15.0     0 / 0              --  12,012 (59%)       ed67917
019 detailed route, fill    +66.1      0         +12.0     0                  0   12,012 (59%)       ed67917
019 sign-off slack only     +82.0      0         +10.3     0                  0   12,012 (59%)       ed67917
019 RTL 2bcffee groute FAIL --         --        --        34 / 15 tracks     --  --                 ed67917
020 detailed placement      +87.1      0         +22.4     not run            --  11,686 (58%)       2bcffee
020 global route            +52.4      0         +15.0     61 tracks          --  12,191 (60%)       2bcffee
020 detailed route          +77.6      0         +12.7     61 tracks          0   12,191 (60%)       2bcffee
020 routed, without change  +94.1      0         +11.6     0                  0   12,340 (60%)       ea7c7fb
020 routed, one-hot only    +82.2      0         +13.7     0                  0   12,430 (61%)       3a4912d
020 routed, before 447b1b4  +61.1      0         +13.7     0                  0   12,194 (60%)       9559762
020 mutants draw 2 (FAIL)   --         --        --        --                 --  --                 2bcffee
021 routed, resume pins     +74.7      0         +13.6     0 / 0              0   60%                1409501
022 sign-off stopped FAIL   --         --        --        --                 --  --                 405c136
023 sign-off (PASS)         +83.1      0         +14.0     0 / 0              0   12,146 (60%)       27feb98
024 ECO on run 012 base     -403.3     not given +10.7     --                 --  --                 e8ef279
025 ECO, port buffers       -401.7     not given +10.5     --                 --  --                 e573fc9
026 ECO, four-flop base     +16.2      0         +10.1     --                 --  --                 5490b5e
027 ECO, rebuilt base       +35.2      0         +13.7     --                 --  --                 be56768
028 hand-off views, base    --         --        --        --                 --  --                 2b8e9c6
029 ECO, routed, 1 round    -42.0      -84.7     +13.8     --                 --  12,150 (60%)       27feb98
029 ECO, routed, 2 rounds   +49.1      0         +13.8     --                 --  12,149 (60%)       f45c828
029 ECO, sign-off slack     +72.7      0         +14.0     --                 --  --                 f45c828
030 hand-off views, both    --         --        --        --                 --  --                 c5c38d6
031 sign-off base (PASS)    +83.1      0         +14.0     0 / 0              0   12,146 (60%)       c5c38d6
031 sign-off ECO (PASS)     +72.7      0         +14.0     --                 0   12,149 (60%)       c5c38d6
032 release, base (PASS)    +83.1      0         +14.0     --                 0   12,146 (60%)       c5c38d6
032 release, ECO (PASS)     +72.7      0         +14.0     --                 0   12,149 (60%)       c5c38d6
033 1 GHz timing, run 031   -27.9      -76.7     +14.0     --                 --  --                 7d4e8d4
033 1 GHz timing, ECO 031   -38.3      -301.8    +14.0     --                 --  --                 7d4e8d4
034 1 GHz placement         0          0         not given not run            --  (57%)              7d4e8d4
034 1 GHz clock tree        -7.1       -159.1    +15.0     not run            --  12,086 (60%)       7d4e8d4
034 1 GHz groute (FAIL)     -14.2      -920.7    +15.0     2 / 3 tracks       --  12,378 (61%)       7d4e8d4
035 trial e2 groute (FAIL)  +53.5      0         +15.0     4 / 35 tracks      --  12,192 (60%)       e60f32d
035 trial e3 groute (FAIL)  not read   not read  not read  199 / 192 tracks   --  12,129 (60%)       e60f32d
035 trial e4 groute (FAIL)  -40.2      -3,525.1  +15.0     1 / 0 tracks       --  not given          e60f32d
035 trial e5 routed         +119.0     0         +3.8      1 / 0 tracks       0   12,112 (60%)       e60f32d
035 trial e6 groute (FAIL)  +60.0      0         +15.0     1 / 1 tracks       --  12,098 (60%)       e60f32d
035 trial e7 groute         +80.1      0         +15.0     0 / 0              --  not given          07b3b7a
036 1 GHz, own core (LEF)   +83.8      0         +13.6     0 / 0              0   11,977 (59%)       07b3b7a
036 1 GHz, placer's pins    +92.3      0         +15.0     1 / 1 tracks       --  not given          e88a052
036 1 GHz routed            +125.6     0         +4.4      0 / 0              0   12,159 (60%)       e88a052
036 1 GHz ECO routed        +67.8      0         +4.3      --                 0   --                 e88a052
037 1 GHz power FAIL, stop  --         --        --        0 / 0              --  --                 867fed4
037 900 base sign-off PASS  +83.1      0         +14.0     0 / 0              0   12,146 (60%)       e60f32d
037 900 ECO sign-off PASS   +72.7      0         +14.0     --                 0   12,149 (60%)       e60f32d
037 1 GHz sign-off PASS     +119.6     0         +12.8     0 / 0              0   12,159 (60%)       4398249
037 1 GHz ECO sign-off PASS +91.2      0         +12.7     --                 0   (60%)              4398249
038 900 base release PASS   +83.1      0         +14.0     --                 0   12,146 (60%)       e60f32d
038 900 ECO release PASS    +72.7      0         +14.0     --                 0   12,149 (60%)       e60f32d
038 1 GHz release PASS      +119.6     0         +12.8     --                 0   12,159 (60%)       4398249
038 1 GHz ECO release PASS  +91.2      0         +12.7     --                 0   (60%)              4398249
039 views of four, rebuilt  --         --        --        --                 --  --                 efdd467
040 own checks, shared code --         --        --        --                 --  --                 fcfab6c
041 1 GHz spares, groute    --         --        --        5, then 1 / 0      --  --                 cb1e257
041 900 spares, groute      --         --        --        2 / 2 tracks       --  --                 cb1e257
042 900, 1.1 settings       --         --        --        0 / 4 tracks       --  --                 cb1e257
043 1 GHz M2 M3 0.22, route 0          0         +13.8     0 / 0              0   (61%)              cb1e257
043 900 M2 M3 0.22, groute  --         --        --        1 / 0              --  --                 cb1e257
044 900 no area price       +0 (flow)  0         +13.9     0 / 0              0   12,182 (60%)       cb1e257
045 900 base sign-off       +108.6     0         +13.3     0 / 0              0   (60.0%)            cb1e257
045 1 GHz base sign-off     +74.6      0         +13.1     0 / 0              0   (60.5%)            cb1e257
047 1 GHz metal, developed  0 (flow)   0         +13.4     --                 0   --                 427270b
048 1 GHz spare trial       -1243.8    -218660   -47.0     --                 7   --                 ef5e566
046 1 GHz ECO sign-off      +78.5      0         +13.1     --                 0   (60.6%)            cb1e257
046 900 ECO sign-off FAIL   +33.4      0         +13.3     --                 0   --                 cb1e257
046 900 ECO, 8,192 patterns +32.5      0         +13.3     --                 0   (60.0%)            c37f4d0
049 1 GHz metal, 1st, equiv 0 (flow)   0         +13.8     --                 0   --                 427270b
049 1 GHz metal             0 (flow)   0         +13.8     --                 0   --                 424b795
049 1 GHz ECO metal         0 (flow)   0         +13.4     --                 0   --                 424b795
049 900 metal, short        --         --        --        --                 1   --                 424b795
049 900 ECO metal           -64.1      -64.1     +14.1     --                 3   --                 424b795
050 900 metal, 1st          0 (flow)   0         +14.1     --                 0   --                 3c373c1
050 900 metal, 1st, s/e     +25.0      0         +13.3     --                 0   --                 3c373c1
050 900 ECO metal, 1st      -9.7       -9.7      +14.1     --                 0   --                 3c373c1
050 1 GHz ECO metal, 1st    -24.3      -24.3     +13.4     --                 0   --                 3c373c1
050 900 metal, 2nd, trial   0 (flow)   0         +14.0     --                 0   --                 3c373c1
050 1 GHz metal, 2nd, trial 0 (flow)   0         +13.8     --                 0   --                 3c373c1
050 900 metal, 3rd          0 (flow)   0         +14.1     --                 0   --                 7f927ba
050 900 ECO metal, 3rd      0 (flow)   0         +14.1     --                 0   --                 7f927ba
050 1 GHz metal, 3rd        0 (flow)   0         +13.8     --                 0   --                 7f927ba
050 1 GHz ECO metal, 3rd    0 (flow)   0         +13.4     --                 0   --                 7f927ba
050 900 ECO metal, s/e      +32.5      0         +13.3     --                 0   --                 7f927ba
050 1 GHz ECO metal, s/e    +79.1      0         +13.1     --                 0   --                 7f927ba
051 1 GHz ECO metal, record +79.1      0         +13.1     --                 0   (60.6%)            7f927ba
051 1 GHz metal, record     +74.3      0         +13.1     --                 0   (60.5%)            7f927ba
051 900 metal, record       +105.4     0         +13.3     --                 0   (60.0%)            7f927ba
051 900 ECO metal, record   +32.5      0         +13.3     --                 0   (60.0%)            7f927ba
052 1 GHz synthesis, 1.1    -47 (est.) not given not given not run            --  10,036 (cells)     efdd467
052 1 GHz synthesis, now    -44 (est.) not given not given not run            --  10,153 (cells)     45b448e
053 900 base, record        +108.6     0         +13.3     --                 0   (60.0%)            45b448e
053 900 ECO, record         +32.5      0         +13.3     --                 0   (60.0%)            45b448e
053 1 GHz base, record      +74.6      0         +13.1     --                 0   (60.5%)            45b448e
053 1 GHz ECO, record       +78.5      0         +13.1     --                 0   (60.6%)            45b448e
053 900 metal, release      +105.4     0         +13.3     --                 0   (60.0%)            45b448e
053 900 base, release       +108.6     0         +13.3     --                 0   (60.0%)            45b448e
053 900 ECO, release        +32.5      0         +13.3     --                 0   (60.0%)            45b448e
054 900 ECO metal, release  +32.5      0         +13.3     --                 0   (60.0%)            45b448e
054 1 GHz base, release 1st +74.6      0         +13.1     --                 0   (60.5%)            45b448e
054 1 GHz ECO, release 1st  +78.5      0         +13.1     --                 0   (60.6%)            45b448e
054 1 GHz metal, release    +74.3      0         +13.1     --                 0   (60.5%)            45b448e
054 1 GHz ECO metal, rel.   +79.1      0         +13.1     --                 0   (60.6%)            45b448e
054 1 GHz base, release     +74.6      0         +13.1     --                 0   (60.5%)            45b448e
054 1 GHz ECO, release      +78.5      0         +13.1     --                 0   (60.6%)            45b448e
055 900 global route, FAIL  met        0         +15.0     1 / 0 tracks       --  --                 89eafa6
055 900 g. route, 90% aim   met        0         +15.0     0 / 0 tracks       --  --                 89eafa6
055 900 base, final         met        0         +9.8      0 / 0 tracks       0   12,320 (61%)       9b3b20a
055 1 GHz base, final       met        0         +5.1      0 / 0 tracks       0   12,296 (61%)       9b3b20a
056 1 GHz base, record      +134.7     0         +10.8     --                 0   (60.5%)            17cf6f5
056 1 GHz ECO, record       +106.8     0         +10.7     --                 0   (60.6%)            17cf6f5
056 1 GHz metal, record     +134.9     0         +10.6     --                 0   (60.5%)            17cf6f5
056 1 GHz ECO metal, rec.   +106.9     0         +10.7     --                 0   (60.6%)            17cf6f5
056 900 base, record        +137.0     0         +12.7     --                 0   (60.7%)            17cf6f5
056 900 ECO, record         +116.9     0         +12.7     --                 0   (60.7%)            17cf6f5
056 900 metal, record       +137.0     0         +12.7     --                 0   (60.7%)            17cf6f5
056 900 ECO metal, record   +116.0     0         +12.7     --                 0   (60.7%)            17cf6f5
057 bench, two faults       --         --        --        --                 --  --                 10b10f9
057 900 gatesim, 4 revs     --         --        --        --                 --  --                 10b10f9
=== ======================= ========== ========= ========= ================== === ================== =======

WNS is the worst setup slack of any path group, so a positive figure is the margin left. Run 010's
sign-off row is sign-off's own extraction and timing at SS and FF. Run 001's slack is synthesis's
estimate of the layout. The overflow of run 002 is the placer's routing estimate (demand over
capacity in the most crowded 5% of the die), not a global route. The rows of runs 024 to 027 are
sign-off's slack check on the ECO layout (setup at SS in the functional mode, hold at FF); their
commit is the one at which ``make eco`` ran. The rows of run 050 marked s/e are sign-off's slack and
electrical checks alone (``--only slack,electrical``), and its rows marked trial ran from the working
tree on top of the commit given. Run 054's rows marked 1st are the first release runs of the 1 GHz base
and ECO, which failed their record check alone: they compared with release 1.1's rows of
``runs/signoff.csv``, not with run 053's; "rel." is a release run. Run 055's "90% aim" row is a trial
from the stitched placement of the row before it, with global placement's aim as a trial setting; the
final rows are the flow's own timing, in which "met" is a worst setup slack of at least zero. Run 057's
rows are testbench and gate simulation runs, with no layout change.
