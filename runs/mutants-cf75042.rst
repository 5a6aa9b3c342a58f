=====================================
Run mutants-cf75042: Retimed RTL Draw
=====================================

The sign-off command drew 50 mutants from the RTL of commit cf75042 (30 over all
modules, 20 in control logic). The check passed in 458 s with five survivors,
which are given in the following table with what was done about each.

======  =======  ==================================================  ==================================================
Number  Draw     Mutant                                              Test
======  =======  ==================================================  ==================================================
0       all      isq_dispatch.sv:361, slot 0 source bit 0 stuck 1    ``review`` late-kill compare sweep; caught on a
                 in the late-kill compare                            mutant copy made by hand
1       all      isq_port.sv:564, port 0 row 54 not released after   ``review`` kill-row sweep; caught on a copy with
                 a kill of a first-row entry                         the wheel index 1 form, three wheel index 0 forms
                                                                     still survive
95      control  isq_ready.sv:416, register 146's rename term        none: slot 3's destination always ends in binary
                                                                     11, so the mutated term is always 0
105     control  isq_ready.sv:458, register 80's rename condition    none: the kept count lives for one cycle in which
                 on the count-down                                   nothing reads it
107     control  isq_ready.sv:406, register 188's late-kill clear    ``review`` kill-row sweep; caught on a mutant copy
======  =======  ==================================================  ==================================================

The draw was not repeated after the new cases were added, so the figures above
are from the bench of commit 92ae2e5. Nothing in the design was changed for these
mutants.
