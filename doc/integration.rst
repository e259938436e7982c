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

The partition's clock-latency budget is 298 ps at SS: the mean clock
arrival at its flops from its ``core_clk`` pin, as its timing views publish
it. The plan allowed 230 ps; the built tree of 17,204 flops takes 265 to
291 ps, and its SRAM clock pins are hung on it 33 to 38 ps ahead of the
flops' mean. The top's trunk reaches the eight partition pins 345 to 351 ps
after the block's ``core_clk`` pin, against the plan's 330 ps, and the top's
own flops are delayed to the partitions' latency, group by group, to within
11 ps. Insertion from the block pin is therefore about 640 ps at SS, over
the specification's 595 ps; the README's table gives the measured figures
with the run that made them.

The top's scan chains run through the partitions in order, ``scan_in[k]``
to ``u_ch0`` and on to ``u_ch7``, then through the top's own flops to
``scan_out[k]``. Chains 0 to 7 are on ``core_clk`` and hold about 18,060
flops each; chain 8 is on ``ring_clk`` and holds 976. Every chain ends in a
lockup latch, and every flop inverts, so a chain's polarity follows its
length.
