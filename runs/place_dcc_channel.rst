Channel partition through placement
===================================

The partition was taken from the RTL at commit 24ef19b through synthesis,
floorplan, scan swap and stitching, timing-driven global placement and
detailed placement with ``make place``, and timed at the slow corner (SS,
0.63 V, 100 C) with the flow constraints: func clocks, ``scan_en`` free,
5% derates on cells and nets, 10% on the macros and 28 ps of setup
uncertainty. Clocks are ideal at this stage. The whole run took 77 s on 8
threads, of which synthesis took 11 s.

Results
-------

==================================  ==============  ==============  ==============
Figure                              First run       Second run      Third run
==================================  ==============  ==============  ==============
RTL commit                          0a19d44         24ef19b         c9d2b67
Outline                             72 x 383.4 um   72 x 383.4 um   94.608 x
                                                                    280.26 um
Synthesized cells                   61,027          62,017          53,390
Scan flops after the swap           16,935          17,138          17,309
Placed cells, taps excluded         71,470          71,910          63,908 (all)
Utilization (cells and macros)      57%             57.4%           56.6%
Worst setup slack                   -225 ps         -263 ps         -13.6 ps
Total negative slack                -133.2 ns       -171.6 ns       -40.4 ps
Worst hold slack                    +20 ps          +18 ps          +16.8 ps
==================================  ==============  ==============  ==============

The target at placement is a worst slack of -47 ps. The first two runs
missed it by about 200 ps, and the third meets it. The floorplan check
passed on the second and third runs.

Failing paths
-------------

Every failing path lies in logic that the RTL asks for in one cycle, and
each group below misses by far more than a better placement could win.
The failing endpoints of the second run fall into these groups.

==========================================  =========  ===========
Start and end                               Endpoints  Worst slack
==========================================  =========  ===========
``axi_rready``, ``axi_wvalid``,             591        -263 ps
``axi_awvalid``, ``axi_arvalid``,
``axi_bready`` into ``u_axi``
``u_read_track`` into ``u_hbm``             335        -232 ps
Registers of ``u_compress``                 486        -218 ps
Registers of ``u_decompress``               66         -200 ps
``hbm_tx_ready`` into ``u_hbm``             281        -164 ps
``mem_req_ready`` into ``u_mem``            59         -160 ps
``u_staging`` into ``u_victim``             64         -128 ps
Others (staging, hazard, tracker)           165        -96 ps
==========================================  =========  ===========

Handshake inputs. A ready or valid input arrives 530 ps (AXI) or 440 ps
(HBM) after the clock, by the port budget, and then passes ten to twelve
gates to the enables of the 256-bit and 288-bit data registers::

    530.0  530.0 ^ input external delay
     20.6  550.6 ^ axi_rready (in)
     ...
     62.5 1123.5 ^ u_axi._07694_/Y (AO32x1_ASAP7_75t_SL)
                 u_axi.axi_rdata[26]$_DFFE_PP_/D
   -251.3   slack (VIOLATED)

The plan puts a register next to every port pin, so that a port path holds
one gate at most. The RTL must register these inputs (a skid buffer on each
channel) before they steer any wide register.

HBM receive enable. The enable of the 288-bit ``u_hbm.rx_beat`` register is
worked out in the same cycle from ``u_read_track.head_line`` through the
tracker and back into ``u_hbm``, 22 gates and a buffer tree for 288 loads.
The enable should come from a register, computed one cycle ahead.

Compressor. The delta-fit checks of 32 bytes, the choice of encoding and
the packing of ``out_payload`` stand in one cycle behind the staging
buffer's read data, about 25 gates. The checks and the packing need a
register between them.

Decompressor. The upper 32-bit lane of each 64-bit word waits for the carry
of the lower lane in the same cycle as the delta selection, a 64-bit carry
chain of 37 gates even on SLVT cells. A carry-select upper lane, or the
delta selection moved into the stage before, removes it.

Third run
---------

Between the second and third runs the RTL took the fixes named above: skid
buffers on the handshake inputs, registered enables for the HBM receive
registers, a registered line and encoding in the compressor, two-level
free-entry searches, and a decompressor whose stage 2 holds only 16-bit
adders. A run on the way (commit 8fbdced) still missed by 100 ps in the
decompressor::

     97.7   97.7 v u_decompress.stage_base[23]$_DFF_P_/QN (SDFHx1_ASAP7_75t_SL)
     ...    (ten OR gates of a 48-bit increment)
    953.2        ^ u_decompress.out_line[315]$_DFF_P_/D
    -99.9   slack (VIOLATED)

The increment and decrement of the shared base were moved into stage 1, and
the worst path left the decompressor. The outline was widened at the same
time so that the block stays at 3:1 (``doc/plan.rst``, Floorplan). The
remaining misses are ``axi_wvalid`` into ``u_axi.u_w.ready`` (-13.6 ps) and a
few HBM output registers (-3 ps), within the target.

A trial that mapped synthesis against a 15% late derate, to leave room for
placement's wires, made the result worse (-165 ps placed), because
synthesis then relaxed the whole clock, and it was not kept.

Fourth run
----------

The third run's worst paths were port handshakes. Synthesis named the
latest path as the core reset synchronizer to ``axi_awready``, since every
ready was gated by the reset that drives all 17,000 registers, and it then
traded the whole clock's slack for area: two runs on the way missed by 143
and 74 ps in the decompressor and ``u_axi.u_aw.ready``. The port gates now
take a reset synchronizer of their own, each skid buffer's ready is its
registered allowance with a free spare, and synthesis is told that port
budgets lose no clock latency and that paths between registers keep a
tenth of the period for placement. At commit f57b85b the partition places
at -33.2 ps worst and -133.3 ps total (``axi_arready``, whose register sits
away from its pin), with 54,323 synthesized cells, 57.0% utilization and
5.9% SLVT cells. The picture ``dcc_channel_place.png`` is of this run, made
by ``make picture``.

What was not checked
--------------------

Clock trees, hold repair, routing and parasitics follow later stages, so
the hold figure above is from ideal clocks. The macros have typical views
only, so every path into or out of them is an estimate. The partition holds
2.2 times the planned 24,000 cells, and the die was sized for that count.
Each run was made once, so the spread between runs of the same RTL is not
measured here.
