..
   ----------------------------------------------------------------------------
   power-3.rst  -  first layout with the bank gates
   ----------------------------------------------------------------------------

==================================================
power-3: first layout with the bank gates
==================================================

Run ``power-3`` laid out the first version of the gating patch,
``eco/power/1-rtl.patch``, on a working tree of commit ``53c13e9``. The patch
gives 56 register banks a gate of their own (section 8.3 of the specification
in the build's documents patch), so with the four unit gates the netlist holds
60 ICG cells. ``make power-gds`` built the layout in ``build/power``, and a
partial sign-off run checked it, with ``--only
power,slack,rtl,design,structure,clocks``.

The run gave SIGNOFF FAIL on the RTL check alone. Its error read::

    ERROR rtl          0 of 1 items passed, 58 s
            error run: read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2; read_verilog: yosys exited with 1: build/power/src/rtl/mawenzi_pdcch.sv:272: ERROR: syntax error, unexpected '@'
    figures: power_mw=73.836 period_ns=1 setup_slack_ns=0.011717 hold_slack_ns=0.009522

1. Figures
==========

The following table gives the run's figures beside those of run ``power-2``,
the same flow without gates.

=================================== ================ ================
Figure                              power-2          power-3
=================================== ================ ================
Standard cells on the workload (TT) 20.233 mW        12.443 mW
Clock tree                          4.815 mW         2.804 mW
Registers                           10.513 mW        4.866 mW
Combinational                       4.905 mW         4.773 mW
Macros                              61.393 mW        61.393 mW
Setup at SS, hold at FF             +30.9, +9.7 ps   +11.7, +9.5 ps
=================================== ================ ================

The gates met the standard-cell target of 15.84 mW at the first layout, with
3.4 mW to spare. The baseline's rows that they attacked are those of run
``power-1``, section 6, and run ``power-4`` gives what each gained.

2. Cause
========

Two register arrays were written from always blocks on different gated
clocks: the candidate queue's entries (``u_scheduler.u_queue.entries``), whose
nine groups of four each took a gate, and the lane's ``info_fifo``, whose four
entries each took one. The RTL check's reader took each array as a memory
with write ports on several clocks. Its memory mapping leaves such a memory
as a ``$mem_v2`` cell, which is in no Liberty file, so the check could not
compare the RTL with the netlist. The second reader's syntax error was
given only after the first reader had failed, and the fixed patch gave
neither.

3. Fix
======

Each entry is now a register of its own inside its generate block, loaded
under its own gate, and the array is assigned from those registers, so no
memory is inferred. The port traces of all 12 bench runs are identical
before and after the change. The fixed patch was laid out and signed off in
run ``power-4``, whose RTL check passed all 7 items.

4. Not covered
==============

The run left out every check outside its ``--only`` list, among them the
bench, the goals, DRC and the drop, and it kept no area figure. Its setup of
+11.7 ps was not carried into the fixed layout, which gives its own.
