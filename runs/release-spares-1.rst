..
   ----------------------------------------------------------------------------
   release-spares-1.rst  -  release run of the base with spare cells
   ----------------------------------------------------------------------------

==============================================================
release-spares-1: release run of the base
==============================================================

``signoff run signoff/mawenzi_pdcch_spares.toml --release`` ran on the build of
run ``signoff-10`` with the configuration of commit ``f978d7e``, in 31
minutes, and gave::

    PASS  faults       5 of 5 items passed, 24 s
    SIGNOFF PASS mawenzi_pdcch_spares: 31 passed; not applicable: antenna, rebuilt, levels

Nothing was open. The five planted faults were caught: a spare input moved off
its tie, a broken chain, a netlist register without reset, a pin on the wrong
edge and a filled pin opening, each by the base's own check with
``CHECK_ONLY=1`` on the built files that the fault names.

A first release run with the faults of commit ``2798b26`` caught none of them.
The project is over 3 GB with five builds, so each fault's copy held no built
file of over 1 MB, and the checks' prerequisites rebuilt the layouts in each
copy or found no file to damage::

    FAIL  faults       0 of 5 items passed, 840 s
          error broken_scan_chain: the fault's build failed ... No such file or directory: 'build/spares/eco/mawenzi_pdcch.v'
          note: the project is over 3 GB, so its copies lack 216 built files of over 1 MB; a fault's needs = [paths] adds some

Commit ``f978d7e`` names each fault's built files in its ``needs`` list and
runs the check with ``CHECK_ONLY=1``, which leaves out its build
prerequisites. The faults of releases 1.0 and 1.1 and of the grade were not
changed and their release runs were not run again.
