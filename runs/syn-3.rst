..
   ----------------------------------------------------------------------------
   syn-3.rst  -  register names for the RTL comparison
   ----------------------------------------------------------------------------

============================================
syn-3: register names for the RTL comparison
============================================

The sign-off rtl check pairs the registers of the final netlist with those of the
RTL by name. In the last sign-off run it could not pair part of the reconstruction
stage and twelve bits of the packer's assembly register, which were listed under
``[[retimed]]``. Both causes lay in the RTL text, so the RTL was changed after the
freeze on the check's report. The netlist did not change.

Synthesis names each bit of an unpacked array by element and bit, as in
``low_q[1][24]``. The check's RTL reader names an array that is written element by
element the same way, but an array that is assigned as a whole becomes one vector
counted over all elements, element 0 at the top (``low_q[74]`` for
``low_q[1][24]``). Only ``low_q``, ``high_q`` and ``sum_q`` of the reconstruction
stage were assigned whole, which left 332 register bits without a name in the RTL.
The synthesis setting for array names acts on every file. Names over the whole
array would suit these three, but the same setting joins the rows of arrays with
constant indexes into one word (``y_q[0][95:0]``), and 207 bits of the lane and the
solver would lose their names instead. The three arrays are now written in a loop,
element by element.

Data RE 8 ends an LLR word and goes from the beat straight into the write
register, so its slot of the assembly register (bits 107 to 96) was loaded but
never read, and synthesis removed it as unread. The earlier ``[[retimed]]`` entry
called these bits constant. The assembly register now holds REs 0 to 7 in 96
bits. The word format of the specification, section 6.8, is unchanged.

The following table compares the rtl check of the last sign-off run (routed block,
with ``[[retimed]]``) with that of the stitched placement of this change, without
it.

=================================== ===================== =====================
Item                                Before                After
=================================== ===================== =====================
Netlist registers without RTL name  332                   0
RTL registers in the check          8,649                 8,557
Registers paired (clocks, resets)   8,572                 8,557 of 8,557
Next states proved                  7,930                 7,886 of 8,557
Points on random cycles             719 of 27,229         671 of 27,107
``[[retimed]]``                     2 patterns            none
=================================== ===================== =====================

The points that still rest on random cycles are the products of the lane's
reconstruction, MRC and LLR scaling and of the solver's multipliers, and what
they feed. The synthesized netlist is identical byte for byte: 48,844 cells,
8,557 registers, 18,592.8 um^2, and the estimate misses 1,000 ps by 63 ps as in
run ``syn-2``. The sign-off groups design, bench, coverage and size pass, and the
equivalence check of the placed netlist against the RTL passes.

Not checked: the rtl check ran on the stitched placement, not on a routed block.
The names under the other array setting were compared against the RTL reader's
names, not run through the rtl check.
