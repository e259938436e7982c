Integration notes
=================

Modbury-DCC is delivered as one hard block, ``dcc_top``, with eight copies of
the hardened partition ``dcc_channel`` inside it. The accelerator carries
eight such blocks, each serving eight HBM3 channels. This page lists what
the chip must provide and what it can rely on at the block's boundary.

Placement and edges
-------------------

============  ===================================================
Edge          Ports
============  ===================================================
North         ``axi0_*`` to ``axi7_*``, in channel order from west
South         ``hbm0_*`` to ``hbm7_*``, where the HBM3 controllers abut
East          ``fm_req_*``, ``fm_rsp_*``
West          ``core_clk`` (at the middle), ``ring_clk``, resets,
              ``ring_in_*``, ``ring_out_*``, scan and test ports
============  ===================================================

A 40 x 30 um keep-out on the south edge, between the sixth and seventh
partitions from the west, is left free on every layer for the chip's thermal
sensor and process monitor.

Requirements on the chip
------------------------

- The AXI, HBM and far-memory partners must be reset by ``core_rst_n``
  together with the block and drop their outstanding transactions. After a
  core reset the block has forgotten every request in flight.
- ``core_rst_n`` must be held for at least 16 ``core_clk`` cycles and
  ``ring_rst_n`` for at least 4 ``ring_clk`` cycles, with both clocks
  running.
- The HBM3 controller must return blocks in the order of their read
  commands. To reach the full read rate it must return beat 0 of each block
  within 58 cycles of the command.
- Far memory must answer every request once, acknowledging writebacks on
  ``fm_rsp_`` with ``fm_rsp_write`` set. It may answer in any order.
- Software must write ``CHSEL`` before opening a partition, and should run
  the sweep after power-up (``doc/interface.rst``, Initialization).

Budgets
-------

The port budgets of the block are the specification's: 470 ps on AXI, 380 ps
on HBM, 520 ps on far memory and 2.0 ns on the ring, counted from the mean
clock arrival at the port registers, and 3.0 ns on every port in ``shift``.
The partition's own budgets, used when the partition is reused on its own,
are derived in ``doc/plan.rst`` (Port budgets).

The clock-latency budget of the partition is at most 230 ps from its
``core_clk`` pin to its flops and SRAM clock pins at SS, and the top's trunk
takes at most 330 ps to each partition pin. The measured figures are given
in the README's table of results with the run that made them.
