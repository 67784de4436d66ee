rcn_slice run 17: the repaired RTL laid out once
================================================

Run 17 lays out the slice with the busy-slice timeout repair (commit 72d3b6f: write-back slots served in turn,
claims on stage M for a waiting write-back slot and an expired hot entry, the sweeper's interlock budget) from a
fresh synthesis and placement, with the flow of run 16 (the designed clock tree, the stage M reserve, 20 ps of hold
at the ports) and the pins of run 11. The repair added 34 flops and about 220 generic gates; the claim is one
register that enters stage M as one term, and the new counters read registered state only.

.. list-table::
   :header-rows: 1

   * - step
     - setup ps
     - hold ps
     - notes
   * - tree (flow, both corners, with the reserve)
     - -62.9
     - +0.3
     - 4 min 39 s
   * - global route (flow)
     - -51.7
     - +14.1
     - worst endpoints ``u_hot_table.g_select[*].merge_q`` (the ingress split, review finding C6); 10 min
   * - detailed route
     -
     -
     - 35 minutes at 8 threads beside the top's detailed route, 0 violations
   * - closing ECO, first round (``close``)
     - -1.6 (1 endpoint, ``ingress_addr[31]`` into ``u_allocator.head_wb_equal[3]``)
     - +7.3
     - sign-off ``slack`` and ``clocks`` on close; 277 cells added, 501 to SLVT, 4 merge registers on a later clock
   * - closing ECO, second round (``close2``)
     - +1.0
     - +6.8
     - 22 cells added, 7 swapped

Both rounds are the stages of run 16 (``make -o slice-final slice-close``, then ``slice-close2``), and the first
round alone came within 1.6 ps where run 16's had missed by 4.7 ps. The second round's first start stopped in its
detailed route::

   [ERROR DRT-1231] Pin u_hot_table.g_entry\[3\].addr_q\[2\]$_DFF_P_/SE does not have access point

on a scan enable pin beside a new cell whose net the round had not touched. Scan pins within 4 um of a changed cell
(2 um before) are now routed again, and the second start routed with no violation.

Sign-off of close2 (``signoff run signoff/rcn_slice.toml``) passed every check but two in its first full run: the
pending row of run 16's setup miss, which nothing failed under any more, and ``record`` (the bench's cycle count,
4,764 against 4,980, which the repair changed). A second full run stopped on the bench list, which then held
fourteen runs against the tool's twelve; the third full run is the one the README cites.

.. list-table::
   :header-rows: 1

   * - figure
     - run 16 close2
     - run 17 close2
   * - setup, hold (sign-off)
     - -8.9 ps (2 endpoints), +3.5 ps
     - +1.0 ps, +6.8 ps
   * - clock insertion and skew (sign-off figures, SS)
     - not read
     - 228.0 ps, 50.5 ps
   * - clock slew at TT
     - passes
     - 47.0 ps
   * - cells, SLVT share
     - not read
     - 45,361 standard cells, 12.86% SLVT (``make cell-stats``)
   * - power, IR drop
     - not read
     - 52.7 mW, 0.65%
   * - scan shift
     - not run
     - 5,826 flops on 4 chains, SCAN PASS (``make scan-shift-slice``)

Not run on this layout: the HOT_ENTRIES 2 and 3 measurements (``make hot-entries``), and change order 1's
physical ECO.

Rebuilt from the committed files in an empty build folder (``scripts/rebuild.sh`` step 1 at commit 79a2c44, and
``signoff run signoff/rcn_slice.toml --record`` at commit 12afbef with the bench's new ``timeout_beside_sweep``
check), the layout gave the same sign-off figures to the last digit: SIGNOFF PASS with 28 checks, setup
+1.005 ps, hold +6.843 ps, 52.709 mW and 35,321 synthesized cells.
