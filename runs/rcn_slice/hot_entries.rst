rcn_slice at two and three hot entries
======================================

HOT_ENTRIES (``rcn_pkg``) sets the hot entries of each slice, and with them the write-back slots and the fill
queue. It was set to 4 from the pipeline's timing, without a testbench run at the lower values. These runs measure
the throughput at 2 and 3 on RTL 72d3b6f. ``make -f scripts/hot_entries.mk hot-entries`` writes a copy of
``rtl/common/rcn_pkg.sv`` for each value into ``build/hot_entries/N``, in which only HOT_ENTRIES differs, builds
the top's testbench with Verilator as the sign-off bench does, with the copy in place of the package, and runs
``+test=workload`` and ``+test=stream`` with seed 1. The error limit is raised (``+error_limit=1000``) so that a
failing stream run still measures every pattern. Value 4 runs through the same path as the control and gives the
bench's own figures.

Requests per cycle are those of the busiest slice, the pattern's requests over the requests plus the cycles in which
the slice held its port low. The workload offers 16,000 requests in its 2,000-cycle window.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - run
     - 2 entries
     - 3 entries
     - 4 entries
   * - workload, accepted in the window
     - 5,778 (36.11%)
     - 16,000 (100.00%)
     - 16,000 (100.00%)
   * - stream 0, returning sectors, 256 requests
     - 440 held, 0.368
     - 0, 1.000
     - 0, 1.000
   * - stream 1, four streams change together, 320
     - 632 held, 0.336
     - 594, 0.350
     - 0, 1.000
   * - stream 2, the same in one set, all eight slices
     - 629 held, 0.337
     - 496, 0.392
     - 0, 1.000
   * - stream 3, staggered in one set, all eight slices
     - 553 held, 0.367
     - 0, 1.000
     - 0, 1.000
   * - stream 4, four streams change together to bank sectors
     - 632 held, 0.336
     - 594, 0.350
     - 0, 1.000
   * - stream 5, a new sector of one set every other request, two slices, 400
     - 202 held, 0.664
     - 97, 0.805
     - 0, 1.000
   * - workload run
     - fail
     - pass
     - pass
   * - stream run
     - fail
     - fail
     - pass

The workload at 2 entries also fails its COMBINE counters, whose prediction assumes that every request to a sector
the slice still holds combines. No run at any value showed a wrong L2 sector, a lost contribution or a watchdog, so
the lower values lose throughput, not function.

Three entries suffice where the stream that retires in each round is the one used first (the workload, patterns 0
and 3), because only three sectors are then live at a time. Where all four streams change sector in the same round,
a copy of the bench that also prints the allocator's signals (not committed) shows every request of pattern 1 at 3
entries missing its hot entries. The request's sector was displaced three requests earlier and is still in a
write-back slot, so the request waits for that write-back (stall 7), and a write-back is made only in a cycle
without a miss in stage M or L (RTL 0c3da0d; on 72d3b6f a write-back slot that has waited 32 cycles also holds
stage M, which takes pattern 1 from 630 to 594 held cycles). Each request then takes three cycles::

    cycle  miss_go  wb_sector_hit  wb_full
    209    0        1              0
    210    0        1              0
    211    1        0              0
    212    0        1              0
    213    0        1              0
    214    1        0              0

At 2 entries every pattern has more live sectors than entries and runs at a third to two thirds of one request per
cycle; that case was not probed. The specification's table under Floorplan, Slice, gives these figures beside the
cell counts, and HOT_ENTRIES stays 4.

Not checked: the runs use seed 1 only and the functional RTL, not a netlist at 2 or 3 entries, and the cell counts in
the specification's table come from the synthesis of commit bdd8672, not from the RTL measured here.
