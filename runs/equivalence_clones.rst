Equivalence of cloned netlists
==============================

The placement flow clones registers with wide fanout (26 on ASAP7, 5 on IHP) and names each copy after its source
with a ``_copyN`` suffix. The equivalence check, which proved the synthesized and globally placed netlists in about
10 s, gave no answer on the placed and final netlists of both levels. It found no partner for 23 register copies
(the first was ``g_lane[0].u_lane.filter_left_t5[0]$_DFF_P__copy23``), left the 382 compare points that rest on them
unproved and ended without a verdict, which the project counts as a failure. The checker's own lines are kept with
the tools' log excerpts.

Cause
-----

A copy has no register of its own in the RTL, and the cloned data registers have no reset, so a copy may power up
unlike its source. No relation between the two holds from every start, and the search ends without one.

We tried the checker's settled mode and its reset mode (both resets held for 4 to 6 cycles, with the unset registers
coupled or fixed). Each ran out of its search budget, after 100 s to 20 min, with the same diagnosis.

Fix
---

A netlist with clones is now proved in two jobs. The netlist from before the cloning stage (the globally placed one)
is proved against the RTL as before. The cloned netlist is then proved against that netlist, with the cloned one as
the golden side and hints that map every copy and its source onto the source. The proof holds when each copy powers
up like its source. A copy that differs from its source only until its first load is not covered, so the bench's
gate-level runs from random starts stay the check for that.

=====================================  =================  =================  =================  =================
Netlist against the RTL                ASAP7 before       ASAP7 after        IHP before         IHP after
=====================================  =================  =================  =================  =================
Placed, with clones                    no answer          proved, 13 s       no answer          proved, 11 s
Final, with clones                     no answer, 97 s    proved, 12 s       no answer, 437 s   proved, 10 s
Final, one clone given another's data  not run            refused, 32 s      not run            not run
=====================================  =================  =================  =================  =================

The spoilt copy was refused in the second job (exit 1 after 20 s), and a copy of the placed netlist with one gate
swapped was refused as well, so the second job compares the logic and not only the names.
