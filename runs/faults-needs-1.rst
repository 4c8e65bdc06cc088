..
   ----------------------------------------------------------------------------
   faults-needs-1.rst  -  earlier releases' faults on a full build
   ----------------------------------------------------------------------------

==============================================================
faults-needs-1: earlier releases' faults on a full build
==============================================================

The faults of releases 1.0 and 1.1 and of the 1.1 GHz grade were given the
built files they read (``needs``), and their layout checks run with
``CHECK_ONLY=1``, as the base's and the ECO's were in release 1.3. The
``vt-check`` and clock report targets, and the grade's targets that run in
its build folder, now take the ECO stage through the same switch. The faults'
damage, commands and expected messages are otherwise unchanged.

The faults ran, from a working tree over commit ``16bdce3``, on the full
build of run ``signoff-10`` (commit ``f978d7e``, whose builds equal those of
``2798b26``), with the configurations of this change. A fault is planted only at a release, and a release run takes no
``--only``, so each configuration was run from a copy outside the project
without its ``release = true`` lines, as in run ``faults-grade-1``::

    signoff run COPY.toml --only faults -j 4 --out build/faults19-NAME

Every fault was caught on its check's own message, and the clean copies
passed. The following table gives the counts.

====================== ======== ========= ===================================================
Configuration          Faults   Caught    Time
====================== ======== ========= ===================================================
Release 1.0            11       11        34 s
Release 1.1            3        3         21 min, mostly the gate-level runs
1.1 GHz grade          10       10        36 s
====================== ======== ========= ===================================================

Some of the lines they were caught on::

    FAIL scan_shift: 1 of 8 chains do not shift their input to their output
    FAIL     macros         u_packer.g_macro\[0\].u_llr.u_macro MY at y 1.08
    FAIL vt_mix: SLVT 44.3 % (at most 35 %) ...
    Clock report: 2 port register skews or macro leads miss their limits
    FAIL views_check: abstract: pins under the M4 obstruction (1): fft_first; ...
    gatesim:final/test=workload,cases=cases: fails from seed1, seed2, seed3, ones: BENCH FAIL LLR word 0 of slot 0 ...

The clock report's faults name the build's copies of the libraries
(``build/lib``), because the report reads its fast library from there. With
them the clean report equals the build's line for line. The copies rebuilt
release 1.1's and the grade's patched sources in themselves, which is harmless,
because the checks of those faults read only sources.
