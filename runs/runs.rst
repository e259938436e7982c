Runs
====

Each row is one run of a level's flow. Slack is setup slack at SS in func
mode (ideal clocks before the clock tree), hold is the worst hold slack at
SS up to placement and at FF after routing, and area is the cell area, with
the macros up to placement and without them after routing. Overflow is the
global router's, where it was run, and DRC is the detailed router's count.
Rows to GDS give the whole sign-off run's figures, and the trials of
``trunk_lane`` those of flat timing. Each run that decided
something has its record.

===========  ===========  =========  ==========  ==========  ======  ===========  =====  ==========  =======================
Level        Commit       Stage      WNS (ps)    TNS (ps)    Hold    Overflow     DRC    Area (um2)  Record
===========  ===========  =========  ==========  ==========  ======  ===========  =====  ==========  =======================
dcc_channel  0a19d44      placement  -225        -133,200    +20     not run      none   see record  ``place_dcc_channel``
dcc_channel  24ef19b      placement  -263        -171,600    +18     not run      none   see record  ``place_dcc_channel``
dcc_channel  8fbdced      placement  -100        -6,046      not     not run      none   not kept    ``place_dcc_channel``
                                                             kept
dcc_channel  c9d2b67      placement  -13.6       -40.4       +16.8   not run      none   14,976      ``place_dcc_channel``
dcc_channel  f57b85b      placement  -33.2       -133.3      +20.6   not run      none   15,080      this table
dcc_top      83b703e      placement  -1,746.7    -114,200    +9.8    23,086       none   not kept    ``place_dcc_top``
dcc_top      f57b85b      placement  -57.9       -57.9       +10.1   15,449       none   218,013     ``place_dcc_top``
dcc_channel  1ef62fa      GDS        +12.4       0           +8.8    none         0      11,388      ``route_dcc_channel``
dcc_channel  587f4c1      GDS        -11.6       -11.6       +9.5    none         0      11,456      ``route_dcc_channel``
dcc_top      7175bdd      GDS        -30.4       -205.9      -9.3    in channels  5,402  see record  ``route_dcc_top``
dcc_channel  d633ae2      global     flow        flow        flow    157% at the  not    not kept    ``closure``
                          route      only        only        only    staging
                                                                     corner
dcc_channel  a97508c      GDS        not judged  not judged  no      adjusted     0      not kept    ``closure``
                                                                     only
dcc_top      d6d6168      global     flow        flow        flow    none         no     not kept    ``closure``
                          route      only        only        only                 entry
dcc_top      a66bff4      GDS        not judged  not judged  no      2 adjusted   0      not kept    ``closure``
                                                                     tracks
dcc_channel  36748bc      GDS        -4.2        -7.9        met     adjusted     0      12,096      ``closure``
                                                                     only
dcc_top      (trial)      GDS        met         0           -6.4    2 adjusted   0      see record  ``closure``
                                                                     tracks
dcc_channel  68400b8      GDS        met         0           met     adjusted     0      see record  ``closure``
                                                                     only
dcc_top      68400b8      GDS        met         0           -18.5   2 adjusted   0      see record  ``closure``
                                                                     tracks
dcc_top      (trial)      GDS        +1.5        0           -2.4    not judged   0      not kept    ``closure_third_pass``
dcc_top      (trial)      GDS        -9.8        -45.8       -14.0   not judged   not    not kept    ``closure_third_pass``
                                                                                  kept
dcc_channel  a64a5bd      GDS        +24.0       0           +10.2   not judged   0      11,854      ``closure_third_pass``
dcc_top      a64a5bd      GDS        +2.7        0           +2.9    not judged   0      6,669       ``closure_third_pass``
dcc_channel  3db2c0c      GDS        +35.2       0           +10.2   not judged   0      11,854      ``closure_axi_outputs``
dcc_top      (trial)      GDS        met         0           met     not judged   0      not kept    ``closure_axi_outputs``
dcc_channel  6feefc1      GDS        +35.2       0           +10.2   not judged   0      11,854      ``closure_axi_outputs``
dcc_top      6feefc1      GDS        +10.5       0           +2.1    not judged   0      6,585       ``closure_axi_outputs``
dcc_top      (trial)      GDS        not judged  not judged  not     not judged   not    not kept    ``clock_levels``
                                                             judged               kept
dcc_top      (trial)      GDS        not judged  not judged  not     not judged   0      not kept    ``clock_levels``
                                                             judged
dcc_top      (trial)      GDS        not judged  not judged  not     not judged   not    not kept    ``clock_levels``
                                                             judged               kept
dcc_top      (trial)      GDS        not judged  not judged  not     not judged   not    not kept    ``clock_levels``
                                                             judged               kept
dcc_top      (trial)      GDS        not judged  not judged  not     not judged   0      not kept    ``clock_levels``
                                                             judged
dcc_top      (trial)      GDS        not judged  not judged  not     16 tracks    0      not kept    ``clock_levels``
                                                             judged
dcc_channel  (trial)      GDS        not judged  not judged  not     not judged   not    not kept    ``clock_levels``
                                                             judged               kept
dcc_top      (trial)      GDS        not judged  not judged  not     16 tracks    0      not kept    ``trunk_lane``
                                                             judged
dcc_top      (trial)      GDS        not judged  not judged  not     not judged   0      not kept    ``trunk_lane``
                                                             judged
dcc_top      (trial)      GDS        +12.2       0           +4.9    14 tracks    0      not kept    ``trunk_lane``
dcc_channel  (trial)      GDS        -12.9       -194.0      +1.5    not judged   not    not kept    ``trunk_lane``
                                                                                  kept
dcc_channel  (trial)      GDS        not judged  not judged  not     not judged   not    not kept    ``trunk_lane``
                                                             judged               kept
dcc_channel  (trial)      GDS        +11.0       0           +4.9    not judged   not    not kept    ``trunk_lane``
                                                                                  kept
dcc_channel  (trial)      GDS        +12.2       0           +0.8    not judged   not    not kept    ``trunk_lane``
                                                                                  kept
dcc_channel  88530fc      GDS        +35.2       0           +10.2   not judged   0      11,854      ``trunk_lane``
dcc_top      88530fc      GDS        met         0           -6.8    14 tracks    0      6,514       ``trunk_lane``
dcc_channel  fbde65d      GDS        +33.3       0           +10.2   not judged   0      11,854      ``release``
dcc_top      fbde65d      GDS        +0.1        0           +8.8    28 tracks    0      6,703       ``release``
dcc_channel  2b64027      ECO        met         0           met     not judged   not    not kept    ``eco_pair_off``
                                                                                  run
dcc_channel  e18538b      ECO        +35.2       0           +10.2   not judged   0      11,856      ``eco_pair_off``
dcc_top      dabba90      ECO        +3.4        0           +8.8    not judged   not    not kept    ``eco_pair_off``
                                                                                  run
dcc_channel  ca1a208      ECO        +35.2       0           +10.2   not judged   0      11,856      ``release``
dcc_top      ca1a208      ECO        +3.4        0           +8.8    not run      0      6,703       ``release``
dcc_channel  06f380c      global     not         not         not     5,829        not    not kept    ``layout_repairs``
                          route      judged      judged      judged  tracks, 2    run
                                                                     short
dcc_channel  (trial)      route      not         not         not     988 tracks   0      not kept    ``layout_repairs``
                                     judged      judged      judged  adjusted
dcc_channel  277100c      route      not         not         not     128 tracks   0      not kept    ``layout_repairs``
             (trial)                 judged      judged      judged  adjusted
dcc_channel  085b718      GDS        +32.8       0           +10.1   184 tracks   0      not kept    ``layout_repairs``
                                                                     adjusted
dcc_top      085b718      GDS        -15.6       -337.0      +7.2    not judged   0      not kept    ``layout_repairs``
dcc_top      a1cd45b      GDS        +6.3        0           +2.8    not judged   0      not kept    ``layout_repairs``
dcc_top      (trial)      GDS        -3.7        not kept    +7.2    not judged   0      not kept    ``layout_repairs``
dcc_channel  e3f475c      GDS        +21.9       0           +9.6    32 tracks    0      not kept    ``layout_repairs``
                                                                     adjusted
dcc_top      e3f475c      GDS        -3.8        -3.8        +5.2    not judged   0      not kept    ``layout_repairs``
dcc_top      f68b69f      GDS        +12.3       0           +1.8    not judged   0      not kept    ``layout_repairs``
dcc_top      (trial)      GDS        -3.8        -3.8        +3.7    not judged   0      not kept    ``layout_repairs``
dcc_channel  b37089d      GDS        +21.9       0           +9.6    not judged   0      12,025      ``release``
dcc_top      b37089d      GDS        +12.3       0           +1.8    not judged   0      6,160       ``release``
dcc_channel  (trial)      GDS        not         not         not     47 tracks    0      not kept    ``clock_and_outline``
                                     judged      judged      judged  adjusted
dcc_channel  (trial)      placement  -10.0       -30.6       -4.0    not run      none   not kept    ``clock_and_outline``
dcc_channel  (trial)      GDS        +15.5       0           +10.0   42 tracks    0      not kept    ``clock_and_outline``
                                                                     adjusted
dcc_top      (trial)      GDS        +14.5       0           +2.3    not judged   2      not kept    ``clock_and_outline``
dcc_top      (trial)      GDS        -172.3      -172.3      -0.2    not judged   2      not kept    ``clock_and_outline``
                                     (shift)     (shift)
dcc_top      (trial)      GDS        +18.4       0           +1.4    not judged   2      not kept    ``clock_and_outline``
dcc_top      e175b34      GDS        +18.4       0           +1.4    not judged   2      not kept    ``clock_and_outline``
dcc_top      (trial)      GDS        not kept    not kept    -9.5    not judged   0      not kept    ``clock_and_outline``
                                                             shift
dcc_top      (trial)      GDS        +8.1        0           +0.7    not judged   0      not kept    ``clock_and_outline``
dcc_top      (trial)      GDS        not kept    not kept    -1.3    not judged   0      not kept    ``clock_and_outline``
dcc_top      (trial)      GDS        +14.9       0           +2.2    not judged   0      not kept    ``clock_and_outline``
dcc_top      (trial)      GDS        +14.2       0           +1.3    not judged   0      not kept    ``clock_and_outline``
dcc_top      (trial)      GDS        +18.9       0           +2.0    not judged   0      not kept    ``clock_and_outline``
dcc_channel  f162b41      GDS        +25.4       0           +10.0   42 tracks    0      11,917      ``release``
                                                                     adjusted
dcc_top      f162b41      GDS        +18.9       0           +2.0    not judged   0      6,362       ``release``
dcc_channel  3b747b5      GDS        +25.4       0           +10.0   42 tracks    0      11,917      ``release``
                                                                     adjusted
dcc_top      3b747b5      GDS        +18.9       0           +2.0    not judged   0      6,362       ``release``
===========  ===========  =========  ==========  ==========  ======  ===========  =====  ==========  =======================

The run at f57b85b follows three RTL and constraint changes after c9d2b67
(a reset synchronizer of its own for the port handshakes, registered skid
buffer readies, and a synthesis estimate that keeps a tenth of the period
between registers). Runs in between, on the same road, moved between -143
and -74 ps as synthesis traded the decompressor's slack for area; they were
not kept.
