=======================================
Run mutants-a04a214: First Mutant Draw
=======================================

The sign-off command drew 50 mutants from the RTL of commit a04a214 (30 over all
modules, 20 in control logic) and ran the twelve bench runs on each. 40 were
caught and 10 survived, which meets both bars, so the check passed in 276 s. Each
survivor still needs a better test. They are given in the following table, with
the behaviour at the pins that a test must show.

======  =======  ===================================================  =============================================
Number  Draw     Mutant                                               Behaviour a test must show
======  =======  ===================================================  =============================================
2       all      isq_miss.sv:156, history entry 19 never live         a kill of the oldest entry on port 3
3       all      isq_port.sv:626, replay ready cycle bit 18 stuck 0   a replay ready cycle with bit 18 set
18      all      isq_port.sv:527, killed-op wheel choice              a killed op of the replay wheel on port 3
25      all      isq_port.sv:398, row compare of a history entry      a row release after a kill on port 1
92      control  isq_ready.sv:203, register 151's kill decode         a kill of the producer of register 151
94      control  isq_rtt.sv:64, miss-time write in a held first       a miss time pending while a group is held
                 S1 cycle
95      control  isq_rtt.sv:64, bank of the pending miss time         pending miss times in more than one bank
100     control  isq_dispatch.sv:244, half select of a copy read      a held group reading both halves of one copy
102     control  isq_ring.sv:106, node idle before the acknowledge    a flit sent while the acknowledge is high
                 has fallen
106     control  isq_port.sv:633, replay queue entry of one op        exactly one op entering a full-minus-one queue
======  =======  ===================================================  =============================================

Nothing in the design was changed for these mutants. The tests are being extended
in the generator and the bench's ring run.
