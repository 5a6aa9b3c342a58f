=============================================================
Run signoff-rtl-1283a23: RTL Check Before and After Stitching
=============================================================

1 Setup
=======

The sign-off command's rtl check (``signoff run signoff/isq.toml --only rtl``,
two cores) was run on two databases of the flow of commit 1283a23 (the flow
of 60d6313, RTL of bccac1d), each linked as the final database of its own
build folder, with that flow's synthesised netlist:

- ``3_3_place``: the placed database, before the scan chains are stitched;
- ``3_4_scan_stitch``: the same database after scan_stitch.tcl has rewired
  the scan flops' SI pins into eight chains.

The stitched database was then checked a second time with one
``[[retimed]]`` entry added to signoff/isq.toml (the commit that follows this
run). The check's output is in runs/excerpts/rtl-1283a23/.

2 Results
=========

The results are given in the following table.

=========================  ============  ==========================================
Database                   Time          Result
=========================  ============  ==========================================
3_3_place                  670 s         every item passes; 5 of 50,946 points rest
                                         on 20,000 random cycles; fails only on the
                                         pending row, which finds nothing to hold
3_4_scan_stitch            628 s         317 of 15,990 registers and 24 of 2,848
                                         macro inputs differ; one RTL register has
                                         no partner: ``u_xbar.s4_slot_column[7]``
3_4_scan_stitch with the   1,060 s       every item passes (15,572 registers and
``[[retimed]]`` entry                    2,817 macro inputs proved, 0 differences in
                                         64 random runs of 20,000 cycles); 449 of
                                         50,952 points rest on the random runs; fails
                                         only on the pending row
=========================  ============  ==========================================

3 Cause
=======

The check's note on the stitched database says that every difference comes
through the one RTL register without a partner. That register,
``s4_slot_column[7]`` of the crossbar, is bit 7 of slot 0's S3 mask column.
Each bit c of a leaf's column is ``target[2:0] <= c``, so bit 7 is always 1,
and the slot's mask column is the OR of that bit over its two terms, each
qualified by its first-maximum flag. Exactly one of the two flags is set, so
the register's input is the constant 1, and synthesis replaces the register
(which has no reset) by that constant: the synthesised netlist holds the
other 31 bits of ``s4_slot_column`` and not bit 7. The check matched the
removed register on the placed netlist and does not once the SI pins are
rewired. The wheel occupancy, S5 row and offset, ``lane1_row`` and the
primary wheel's write address that the earlier full runs reported lie behind
it.

4 Decision
==========

The register is listed under ``[[retimed]]`` in signoff/isq.toml, with the
reason above, so that what it feeds rests on the check's random runs as the
sign-off configuration provides for registers that synthesis removes or
recodes. The ``isq:rtl`` row is removed from signoff/pending, as the check
asks. The full sign-off run on a routed database with this entry has not been
made; the last full run (signoff-rebuild-54d7344) predates it.
