Channel partition to GDS
========================

The partition was taken through its clock tree, routing and GDS with
``make final`` and judged by the whole sign-off run, ``signoff run
signoff/dcc_channel.toml --record`` (38 to 39 minutes on 4 jobs, 8.9 GB).
Four runs decided the flow as it now stands; the last one, on the RTL of
commit 5dbdb73 with the flow of this record's commit, gives the figures in
the README.

.. image:: dcc_channel_route.png
   :width: 200

Clock tree
----------

The tree is built at the slow and fast corners with SLVT buffers. Its first
build hung the six macros on a tree of their own; with their clock pins
taken off the net before the tree and given a clock buffer each afterwards,
fed from the ungated tree net whose arrival suits, all six now lead the
flops' mean by 33 to 38 ps (the plan asks 30 to 40 ps)::

    Core flops: 17206, mean clock arrival 293.1 ps
    Macro clock u_staging.g_sram[0]...: arrival 256.4 ps, 37.9 ps before the flops' mean
    Macro clock u_victim.g_rf[3]...:    arrival 259.7 ps, 34.6 ps before the flops' mean
    [INFO CTS-0901]  Latency 264.5 - 290.8 ps, skew 26.2 ps

The tree's latency is over the plan's 230 ps. Larger leaf clusters (40
sinks, 40 um) changed it by less than 2 ps, since its depth comes from
spreading 17,206 flops over 280 um from a pin at the north edge. The
partition therefore publishes 298 ps as its clock-latency budget.

Scan chains stitched by place alone ran across leaves of the tree, and the
hold repair put 12,931 buffers on them, 5,442 shift paths in all. After the
tree, each chain is cut again in the order of the tree's leaves, which
leaves one move from leaf to leaf per few dozen flops: 3,176 hold buffers in
the next run and 2,748 in the last.

Routing
-------

The first route ended with five violations: two staging macros that abut
put pins of one beside the other's blockage, and pins on every track of the
north edge were shorted by their access vias. A gap of ten M4 tracks
between the macros, the macros moved onto the M4 track grid, and two tracks
between pins left the router with none. Every later route closed with no
violation.

Sign-off
--------

============================  ===========  ===========  ===========
Figure                        Run 2        Run 3        Run 4 (last)
============================  ===========  ===========  ===========
Setup slack, SS func          +12.4 ps     not kept     -11.6 ps
Hold slack, FF func           +8.8 ps      not kept     +9.5 ps
Slew over the limit           2 pins       3 pins       none
Port without a buffer         1            none         none
Router violations             0            0            0
Clock latency, skew (SS)      284, 72 ps   not kept     278, 49 ps
Static IR drop                0.65%        not kept     0.48%
Cell area                     11,388 um2   not kept     11,456 um2
Utilization                   59.3%        not kept     59.6%
============================  ===========  ===========  ===========

Run 1 was stopped early: the netlist reader of the sign-off checks refused
a cell and a net that both were called ``macro_clock_0``, so the clock
buffers of the macros now carry names of their own. Run 2 left the scan
lockup latches, the unread channel-select bits and the
crossings unlisted and two pins over the slew limit; the configuration now
lists the first three with their reasons, and the repair works to 80% of
the slew limit. Run 3 still had three pins over it: port buffers that
placement and repair had drawn towards their loads (``axi_awaddr[24]``
reached its buffer 130 um away). The post-tree step now moves every port
buffer back beside its pin and puts a buffer back on each input port that
repair had joined to logic. Run 3 was stopped when the top's bench found a
fault in the read tracker (the fix is commit 5dbdb73) and is not a record.

Run 4 ends ``SIGNOFF FAIL`` only because the pending list still held rows
for checks that now pass; with those rows removed, its one open check is
slack::

    OPEN  slack        41 of 42 items passed
        fail setup/func/SS: -0.011605 ns (at least 0),
        u_victim.g_rf[1].u_rf.u_macro/rdata_out[24] to u_axi.axi_rdata[88]$_DFF_P_/D;
        1 of 35765 endpoints miss
    PASS  mutants      2 of 2 items passed
    PASS  coverage     3 of 3 items passed
    PASS  bench        16 of 16 items passed

The failing path runs from a victim macro at the south-east corner to the
AXI read data register at the north edge. It starts at a macro whose view
is typical only, so its figure is an estimate. No ECO has been run on it
yet; it stands in ``signoff/pending``.

DRC ran on 58 of the die's 290 windows and found nothing beyond the 11
rules that stock blocks break too. LVS traced the GDS's metal to the cells'
pins, as the kit has no LVS deck.
