Balanced clock trees
====================

The first tree (run cts-d16, ``cts_first.rst``) left the ``aclk`` tree 290 ps shorter than the
``core_clk`` tree and 211 ps of core skew. We read its clock paths before changing anything:

- The tree builder put the 17 SRAMs and the 54 clock gates on one macro tree and padded it with
  ``delaybuf`` cells, so the SRAMs were clocked at up to 570 ps against a register mean near 420 ps.
- The platform estimates clock wires at 51 ohm/um while the clock nets route on M5 to M7.
- ``aclk`` drives 112 flops, so its tree has two levels and reaches them at 72 ps.

Trials on a copy of the placed database
----------------------------------------

Each trial built the tree on ``3_place.odb`` of run place-d16 in a scratch session (3 threads, about
4 minutes each) and was read with the registers' latencies at SS, placement parasitics:

.. list-table::
   :header-rows: 1

   * - Trial
     - ``core_clk`` registers (ps)
     - Outcome
   * - M5 clock wires, SRAM clock pins taken off before the tree
     - 330 to 417, mean 366, 95% within 30 ps of the mean
     - kept
   * - the same with ``-balance_levels``
     - identical tree
     - no gain
   * - the same with ``-no_insertion_delay``
     - 236 to 444, mean 361; 12,648 registers beyond 30 ps
     - dropped: gated branches lose their balance

A chain at the ``aclk`` pin was then tried on the kept tree: each HB4xp67 adds about 60 ps at SS
(91 ps for the first, which also drives the old root's input), and a BUFx2 trims the rest (18 ps).

Run cts-leafinput (stopped)
---------------------------

``make cts`` with the kept settings, the ``aclk`` chain (four HB4xp67 and one BUFx2, mean 366.0 ps
against 370.1 ps) and each SRAM hung on the input net of the nearest leaf buffer. The repair ended
with no setup miss, but inserted 11,451 hold buffers. A fresh session on its database showed why::

    12   93.08   16.76   34.41 1477.04 ^ clkbuf_5_21_0_clk_regs/Y (BUFx24_ASAP7_75t_L)
                431.74  172.67 1649.71 ^ .../g_subarray[0].u_subarray/u_sram/u_macro/clk (fakeram7_256x34)

The SRAM's pin is near its leaf buffer but far from the driver of that buffer's input net, so the new
wire put 430 ps of slew on the net, and 170 registers on its twelve leaves moved to 591 ps. Hold
repair then chained up to 30 buffers on paths into them. Global routing had started and was
stopped.

Run cts-balanced
----------------

The SRAMs now hang on the output net of the nearest leaf buffer, 3 to 15 um from their clock pin.
``make cts`` took 693 s at 8 threads (peak 2.2 GB), of which the post-tree script took 613 s::

    clock balance: 5 cells, axi_clk mean 366.0 against 366.1
    clock latency: core_clk at slow, 13772 registers, mean 366.1, from 334.5 to 433.3, 20 beyond 5% of the period
    clock latency: core_clk at fast, 13772 registers, mean 228.9, from 205.1 to 286.5, 0 beyond 5% of the period
    clock latency: axi_clk at slow, 112 registers, mean 366.0, from 362.7 to 371.6, 0 beyond 5% of the period
    clock latency: axi_clk at fast, 112 registers, mean 205.0, from 201.9 to 210.0, 0 beyond 5% of the period
    [INFO RSZ-0098] No setup violations found
    [INFO RSZ-0046] Found 2250 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 6722 hold buffers.

The HB4xp67 chain scales less than the tree between corners, so ``aclk`` reaches its flops 24 ps
ahead of the ``core_clk`` mean at FF; hold repair covers the paths that this shortens.

The hold buffers end on ordinary logic (2,401 chains), flop D pins (843), scan inputs (755) and SRAM
inputs (218), so the 100 ps spread of the leaves, not the SRAMs, sets most of them.

.. list-table::
   :header-rows: 1

   * - Figure
     - cts-d16
     - cts-leafinput
     - cts-balanced
   * - cells (physical-only cells left out)
     - 100,638
     - 99,241
     - 94,512
   * - SLVT share
     - 15.4%
     - 15.6%
     - 16.4%
   * - hold buffers
     - 805 (repair incomplete)
     - 11,451
     - 6,722
   * - ``core_clk`` registers at SS (ps)
     - 311 to 522
     - 334 to 591
     - 334 to 433
   * - ``axi_clk`` mean against ``core_clk`` mean at SS (ps)
     - 72 against about 420
     - 366.0 against 370.1
     - 366.0 against 366.1
   * - setup / hold at SS and FF, placement parasitics
     - -5.9 ps setup at SS
     - -21.7 ps setup at SS
     - no violation at either corner

Trials for the next tree
------------------------

Most of the hold buffers come from the spread of the leaves, so four more trees were built on the same
copy of ``3_place.odb`` (M5 clock wires, SRAM pins off, 3 threads each) and read the same way, without
the ``aclk`` chain or repair:

.. list-table::
   :header-rows: 1

   * - Tree
     - ``core_clk`` registers at SS (ps)
     - Beyond 30 ps of the mean
     - Clock buffers
   * - BUFx24 (the builder's choice, as in cts-balanced)
     - 334 to 418, mean 366
     - 374
     - not counted
   * - BUFx24, clusters of 10 within 20 um
     - 323 to 410, mean 367
     - 206
     - 1,947
   * - BUFx12 LVT
     - 308 to 382, mean 348
     - 244
     - 1,776
   * - BUFx12 LVT, clusters of 10 within 20 um
     - 316 to 396, mean 351
     - 1,177
     - 1,946
   * - BUFx12 SLVT, clusters of 10 within 20 um
     - 277 to 347, mean 310
     - 27
     - 1,947
   * - BUFx12 SLVT
     - 286 to 347, mean 314
     - 13
     - 1,753

The SLVT BUFx12 tree is now the flow's (``CTS_BUF_LIST``): 61 ps of spread against 84 and 52 ps less
insertion delay, for about 1,750 SLVT buffers (under 2% of the cells). It has not yet been built in a
flow run with repair, so its hold-buffer count is still to be measured.

Run cts-slvt
------------

``make cts`` from synthesis on the frozen RTL (commit d1a353a, with the ``shift_exit`` flops) and the
flow of commit 75a1d59, 8 threads. Its placed database is bit for bit the one of the clean-clone CI run
ci-d1a353a. The tree took 781 s (peak 2.1 GB)::

    clock balance: 6 cells, axi_clk mean 315.8 against 315.1
    clock latency: core_clk at slow, 13789 registers, mean 315.1, from 282.7 to 366.6, 0 beyond 5% of the period
    clock latency: core_clk at fast, 13789 registers, mean 200.2, from 180.1 to 245.9, 0 beyond 5% of the period
    clock latency: axi_clk at slow, 112 registers, mean 315.8, from 313.3 to 320.1, 0 beyond 5% of the period
    clock latency: axi_clk at fast, 112 registers, mean 178.3, from 175.8 to 182.1, 0 beyond 5% of the period
    [INFO RSZ-0098] No setup violations found
    [INFO RSZ-0046] Found 1916 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 4700 hold buffers.

Against run cts-balanced: 52 ps less insertion delay at SS, 1,916 hold endpoints instead of 2,250,
4,700 hold buffers instead of 6,722, and 93,088 cells (SLVT 18.8%) instead of 94,512 (16.4%). The
SRAM clock pins on their leaves stretch the top of the spread from 347 ps in the trial to 367 ps. At FF
``aclk`` now arrives 22 ps ahead of the core mean. This database is where the next routing run starts.
