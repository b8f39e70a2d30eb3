First routing
=============

Run route-1 is ``make route`` on the database of run cts-balanced (RTL of commit 82e7656, flow of commit
6e1bfec), on 8 threads.

Global routing
--------------

Global routing took 1,665 s in all (pin access 619 s, routing 143 s, repair 688 s) with a peak of 3.3 GB.
Four extra iterations cleared the first overflow::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              753197        298890           39.68%             0 /  0 /  0
    M3             1037391        527947           50.89%             0 /  0 /  0
    M4              792922        211545           26.68%             0 /  0 /  0
    M5              826109        207783           25.15%             0 /  0 /  0
    M6              591447        180762           30.56%             0 /  0 /  0
    M7              599347         31632            5.28%             0 /  0 /  0
    Total          4600413       1458559           31.70%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1033453 um

Repair with global-route parasitics, both corners in one session:

.. list-table::
   :header-rows: 1

   * - Step
     - Before
     - After
   * - repair_design
     - 11 slew violations
     - 18 buffers inserted
   * - setup
     - WNS -22.9 ps, 42 endpoints (``leading_valid`` of a fail store)
     - WNS +1.7 ps, 4 cells resized
   * - hold
     - WNS -14.1 ps, 719 endpoints (router write data inputs)
     - 10 ps margin met, 845 hold buffers
   * - antennas
     - 0 net and 0 pin violations
     - no repair

Detailed routing
----------------

The first iteration took 54 minutes at a peak of 30.5 GB and left 46,269 violations, most of them on
M2 (16,410 end-of-line keep-out, 5,878 recheck, 4,015 shorts) and M3::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0    511      0    222      0     58      0      6      0
    EOL                  0   2905      0    716      0    210      0     19      0      1      0      0
    Metal Spacing      138   1173      0   2568      0    290      0     92      0     26      0      0
    Recheck             37   5878      0   4095      0   1086      0    225      0     42      0      5
    Short                0   4015    210   1349     25    341     20    151     17    122      0      1
    eolKeepOut           0  16410      0   2303      0    920      0     72      0      9      0      0
    Total wire length = 857564 um.

The second iteration took 72 minutes (peak 33.8 GB) and brought the count down to 8,349, still led by
M2 end-of-line keep-out (3,390) and M3 spacing (1,113)::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6
    CutSpcTbl            0      0      0      0    146      0     63      0     11      0      1
    EOL                  0    701      0    175      0     76      0      1      0      0      0
    Metal Spacing       82    180      0   1113      0     93      0      9      0      2      0
    Recheck             16    236      0    229      0     35      0      0      0      0      0
    Short                0    447     11    310      1     72      0      4      0      1      0
    eolKeepOut           0   3390      0    576      0    361      0      6      0      0      0
    Total wire length = 854781 um.

The third iteration took 57 minutes and ended at 6,729, with M2 end-of-line keep-out (2,895) and M3
spacing (897) still leading::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     V6
    CutSpcTbl            0      0      0      0    123      0     52      0      3      1
    EOL                  0    616      0    118      0     47      0      4      0      0
    Metal Spacing       61    145      0    897      0     48      0      8      0      0
    Recheck             11    218      0    187      0     27      0      0      0      0
    Short                0    345      5    241      0     55      0      4      0      0
    eolKeepOut           0   2895      0    389      0    210      0     18      0      0

The run was stopped at the start of its fourth iteration: at about a fifth fewer violations an hour it
would not have converged in the time left, and the RTL had moved on (commit d1a353a). No routed
database, GDS or sign-off run exists yet.

The M2 keep-out count falls slowly from iteration to iteration, which points at pin access between
neighbouring cell pins rather than at congestion. The router's own issue tracker describes the same
pattern on ASAP7 M2 (access points clustered so that their M2 stubs break the end-of-line keep-out), and
the first DRC report by location comes only at the fifth iteration, so the next run should read the
violation markers of an early iteration by region before anything is changed.

Stage runtimes
--------------

From the flow's logs, 8 threads (synthesis to placement from run place-d16):

.. list-table::
   :header-rows: 1

   * - Stage
     - Elapsed (s)
     - Peak memory (MB)
   * - synthesis (1_1 to 1_synth)
     - 409
     - 709
   * - floorplan, macros, taps, grid (2_1 to 2_4)
     - 122
     - 1,006
   * - global and detailed placement (3_1 to 3_5)
     - 943
     - 1,842
   * - clock tree and repair (4_1)
     - 693
     - 2,210
   * - global routing and repair (5_1)
     - 1,665
     - 3,312
   * - detailed routing (5_2), first three iterations
     - 11,034
     - 33,807

Next
----

- Route on 14 threads: nothing else runs beside the router, and its iterations scale with threads.
- Read the first iteration's violations by region in the DRC report before changing settings. The
  global route leaves M2 and M3 at 40% and 51%, so we expect them to be local; the report by region has
  not been read yet.
- The 7,567 hold buffers from the tree and global-route repairs sit among the logic they delay; a tighter
  leaf spread would cut most of them (``cts_balanced.rst``).
