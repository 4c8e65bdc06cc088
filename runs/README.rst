..
   ----------------------------------------------------------------------------
   README.rst  -  table of the implementation runs
   ----------------------------------------------------------------------------

========================
Implementation runs
========================

Each run that decided something has a record beside this file. The table gives,
for each, the stage it reached and its figures at SS in the ``func`` mode (WNS and
TNS of setup, worst hold, global-route overflow, router DRC count and standard-cell
area). The WNS of a routed run is the flow's own report after extraction, and its
DRC count is the sign-off deck's judged markers. A dash marks a figure that the
stage does not produce or that the run did not keep. ``signoff.csv`` beside this
file is written by the sign-off command's ``--record`` option, all six
configurations' rows from the recorded sign-off runs of run ``lead-2``
(release 1.5 with the clock tree's lead sizing on global routes); the rows
of earlier layouts are in their commits, and its record check holds later
runs to it. A routed run after the ECO stage gives the ECO's
figures, and a hold figure in parentheses is sign-off's own. The runs of the
1.1 GHz grade (``grade-*``) and of release 1.3's base (``spares-*``) and ECO
(``fallback-*``) are timed at 909 ps. A run on an uncommitted working tree
names the commit under it, and its note says so.

================== ========= ======= ============ ========== ========= ========== ===== ============ ============================================
Run                Commit    Stage   WNS (ps)     TNS (ns)   Hold (ps) Overflow   DRC   Area (um^2)  Note
================== ========= ======= ============ ========== ========= ========== ===== ============ ============================================
syn-1              c13fc59   synth   +1 (est.)    -          -         -          -     8,463        ``LANES = 1``, first estimator
syn-2              3b2a1a2   synth   -63 (est.)   -          -         -          -     5,953        estimator rework, 48,844 cells
syn-3              4a3d82a   synth   -63 (est.)   -          -         -          -     5,953        array writes, packer bits, same netlist
place-1            09f3ec9   place   +4.9         0          -         -          -     7,291        ideal clocks, 59 % utilization
route-1            ee7d05f   route   +10.1        0          +6.3      0          3,127 7,514        sign-off DRC: grid stacks, SRAM pins
signoff-1          ee7d05f   signoff +28.3        0          +6.3      0          3,127 7,514        route-1 layout, FAIL on DRC, SDC, RTL, structure
route-2            9909429   route   +19.2        0          +6.1      0          0     7,529        six-column stacks, empty SRAM cells
signoff-2          9909429   signoff +47.1        0          +5.1      0          0     7,529        route-2 layout, FAIL on scan enable slew
route-3            82434d4   route   +15.9        0          +5.5      0          0     7,371        scan enable tree of four, signoff-3
signoff-3          82434d4   signoff +23.9        0          +1.5      0          0     7,371        route-3 layout, ``--record``, SIGNOFF PASS
signoff-4          a51581e   signoff +23.9        0          +1.5      0          0     7,371        clean ``make signoff``, SIGNOFF PASS
place-2            6a3d85f   place   -29.6        -0.139     -         -          -     -            ingest region trial, not adopted
route-4            d829311   route   +12.2        0          +5.5      0          -     -            macro branches on extraction estimates
eco-1              6b4e604   eco     +16.0        0          +10.1     0          0     -            ECO on the signoff-4 layout (+9.5)
route-5            80d0a76   eco     +28.5        0          +10.3     0          0     7,361        branch cells off the clock root
signoff-5          80d0a76   signoff +40.9        0          +10.3     0          0     7,361        ``--record``, SIGNOFF PASS
signoff-6          d559abb   signoff +40.9        0          +10.3     0          0     7,361        clean ``make signoff``, SIGNOFF PASS
views-1            e7fbaa9   views   +28.5        0          +10.3     0          -     7,361        hand-off views, read-back, faults
signoff-7          f06f882   signoff +40.9        0          +10.3     0          0     7,361        clean ``make signoff``, release 1.0
release-1          f06f882   signoff +40.9        0          +10.3     0          0     7,361        ``--release``, 11 faults caught
llr-eco-1          3dd3ed8   eco     +28.5        0          +10.3     0          0     7,361        release 1.1 ECO, 4 cells, 17 nets
signoff-llr-1      3dd3ed8   signoff +40.9        0          +10.3     0          0     7,361        no record row
signoff-llr-2      1c5a911   signoff +40.9        0          +10.3     0          0     7,361        ``--record``, PASS
faults-llr-1       b9cb179   faults  -            -          -         -          -     -            2 of 3 faults caught, stale copy
signoff-8          c5a24e8   signoff +40.9        0          +10.3     0          0     7,361        clean ``make signoff``, both releases
release-2          c5a24e8   signoff +40.9        0          +10.3     0          0     7,361        ``--release`` of 1.1, 3 faults caught
grade-1            fccfacc   place   -30.0        -0.146     -         -          -     7,335        grade baseline, Vt of synthesis
grade-2            c6ce09e   eco     +10.8        0          +11.0     0          -     8,272        RVT synthesis, 57.8 % at floorplan
grade-3            17d2b7e   eco     +13.5        0          +10.5     0          0     7,595        Vt rule on synthesis's structure
faults-grade-1     1e28e79   faults  -            -          -         -          -     -            grade, 10 of 10 faults caught
signoff-grade-1    3548639   signoff +24.2        0          +10.1     0          0     7,595        grade ``--record``, SIGNOFF PASS
release-grade-1    f502d36   signoff +24.2        0          +10.1     0          0     7,595        grade ``--release``, stale build
signoff-9          f502d36   signoff +24.2        0          +10.1     0          0     7,595        clean ``make signoff``, three builds
release-grade-2    f502d36   signoff +24.2        0          +10.1     0          0     7,595        grade ``--release``, 10 faults caught
spares-1           bb130ab   place   -            -          -         -          -     -            working tree, 95 islands, 2.12 %, all SLVT
spares-2           bb130ab   eco     -            -          -         -          -     -            working tree, 10 spare flops to RVT
spares-3           f73bf6d   eco     +17.3        0          +10.0     0          0     7,684        52 spare islands, 1.13 %, adopted
spares-signoff-2   2f8bc39   signoff +25.4        0          +9.7      0          0     7,684        working tree, base, FAIL on the record check only
fallback-1         bb130ab   eco     -            -          -         -          -     -            working tree, plan stopped at a tie net
fallback-2         bb130ab   eco     -            -          -         -          -     -            working tree, no access at a tapped pin
fallback-3         bb130ab   eco     -            -          -         -          -     -            working tree, 3 router violations
fallback-4         bb130ab   eco     -455.1       -          -         -          -     7,684        working tree, 14 slew violations
fallback-5         bb130ab   eco     -2.7         -          -         -          -     7,684        working tree, 45 um slot start branch
fallback-6         314a4d6   eco     +16.3        0          +10.0     -          -     7,684        +20.0 at sign-off, not adopted
spares-signoff-3   f73bf6d   signoff +25.4        0          +9.7      0          0     7,684        base ``--record``, SIGNOFF PASS
fallback-7         467f888   eco     +17.3        0          +10.0     -          -     7,684        +23.985 at sign-off, goal missed by 0.44
fallback-8         467f888   eco     +17.0        -          -         -          -     7,684        working tree, NOR2 start pin, +22.2 sign-off
signoff-fallback-1 467f888   signoff +24.0        0          +9.7      0          0     7,684        ECO ``--record``, FAIL, stale GDS, goal open
signoff-fallback-2 467f888   signoff -            -          -         -          0     -            ECO after ``make fallback-gds``, ``--only drc,lvs``: both PASS
signoff-10         2798b26   signoff +25.4 (base) 0          +9.7      0          0     7,684        clean make signoff, five configurations, 84 min, ECO OPEN on its setup goal
release-spares-1   f978d7e   signoff +25.4        0          +9.7      0          0     7,684        base ``--release``, SIGNOFF PASS, faults 5 of 5
release-fallback-1 f978d7e   signoff +24.0        0          +9.7      0          0     7,684        ECO ``--release``, FAIL on the open setup goal, faults 3 of 3
faults-needs-1     16bdce3   faults  -            -          -         -          -     -            working tree, 24 of 24 faults of releases 1.0, 1.1 and the grade
fallback-9         16bdce3   eco     +17.3        0          +10.0     -          -     7,684        working tree, flag cleared by the fetch rise, port 173 ps slower
signoff-fallback-3 16bdce3   signoff +25.1        0          +9.7      0          0     7,684        working tree, ECO ``--record``, SIGNOFF PASS
fallback-10        e6e52f5   eco     +17.3        0          +10.0     -          -     7,684        working tree, event bit behind the port's buffer, adopted
signoff-fallback-4 e6e52f5   signoff +25.5        0          +9.7      0          0     7,684        working tree, ECO ``--record``, SIGNOFF PASS
signoff-11         17d4c76   signoff +25.5        0          +9.7      0          0     7,684        clean make signoff, five configurations, 74 min, all SIGNOFF PASS
releases-1         17d4c76   signoff +25.5        0          +9.7      0          0     7,684        ``--release`` of all five, SIGNOFF PASS, faults 32 of 32
fallback-ports-1   9a61ab6   eco     +17.3        0          +10.0     -          -     7,684        working tree, port check on the base's reference registers, ports of the timing models
signoff-12         bc7bcdf   signoff +25.5        0          +9.7      0          0     7,684        first cut of release 1.3.1, clean make signoff, 62 steps, 76 min, all SIGNOFF PASS
releases-2         bc7bcdf   signoff +25.5        0          +9.7      0          0     7,684        ``--release`` of all five, SIGNOFF PASS, faults 35 of 35
signoff-13         8db7261   signoff +25.5        0          +9.7      0          0     7,684        release 1.3.1, clean make signoff, 62 steps, 75 min, all SIGNOFF PASS
releases-3         8db7261   signoff +25.5        0          +9.7      0          0     7,684        release 1.3.1, ``--release`` of all five, SIGNOFF PASS, faults 35 of 35
power-1            385dac1   power   -            -          -         -          -     -            working tree, release 1.1's power at TT from ``signoff-13``, 19.80 mW of standard cells
power-2            385dac1   signoff +30.9        0          +9.7      -          0     7,392        working tree, release 1.1 laid out again, 20.23 mW, FAIL on its goal and record only
power-3            53c13e9   signoff +11.7        0          +9.5      -          -     -            working tree, 60 gates, 12.44 mW, partial run, rtl ERROR on arrays read as memories
power-4            53c13e9   signoff +34.0        0          +9.5      -          0     7,544        working tree, fixed arrays, ``--record``, SIGNOFF PASS, 12.09 mW of standard cells
signoff-14         385dac1   signoff +25.5        0          +9.7      0          0     7,684        clean make signoff, five configurations, 62 steps, 98 min, all SIGNOFF PASS, views unchanged
signoff-15         23973e0   signoff -            -          -         -          -     -            first make signoff of release 1.4, stopped after 73 steps: the clock-gate report and its bad input shared a folder
signoff-16         8d68cd1   signoff +34.0        0          +9.5      0          0     7,544        clean make signoff, six configurations, 78 steps, 89 min, all SIGNOFF PASS (the base's run again alone after a kill for memory), build lost after
signoff-17         23bb7e8   signoff +34.0        0          +9.5      0          0     7,544        release 1.4, clean make signoff, six configurations, 78 steps, 103 min, all SIGNOFF PASS, ECO DEFs unchanged
releases-4         23bb7e8   signoff +34.0        0          +9.5      0          0     7,544        release 1.4, ``--release`` of all six, SIGNOFF PASS, faults 48 of 48
mend-1             cdee5f5   eco     +10.6        0          +8.3      0          -     -            mended RTL laid out again, grade and base stop in the ECO stage on hold, fixed in ``1fa67d7``
mend-2             1c53127   signoff +35.0        0          +9.6      0          0     7,376        working tree (rows of ``signoff.csv``), mended RTL, six ``--record`` runs, figures of release 1.0, build lost
mend-3             9858df6   eco     -            -          -         -          10    -            STATUS FALLBACK ECO on the mended base, 10 markers by the ring node, islands passed over in ``3db3f5b``
signoff-18         f6c415a   signoff +35.0        0          +9.6      0          0     7,376        release 1.5, clean make signoff, six configurations, 76 of 78 steps, 121 min, all SIGNOFF PASS, power unit check and clock report fail
releases-5         f6c415a   signoff +35.0        0          +9.6      0          0     7,376        release 1.5, ``--release`` of release 1.0 alone, SIGNOFF PASS, faults 16 of 16
lead-1             3c10394   eco     +24.3        0          +10.0     0          -     7,546        power build, macro branches sized on global routes, leads 60.2 to 70.8 ps at SS, every build's clock report passes
lead-2             3c10394   signoff +27.6        0          +9.3      0          0     7,374        six configurations ``--record``, all SIGNOFF PASS, ECO goals set from release 1.0 and the base
signoff-19         a804351   signoff +27.6        0          +9.3      0          0     7,374        release 1.5 with the new clock trees, clean make signoff, six configurations, 78 of 78 steps, 52 min, all SIGNOFF PASS
releases-6         a804351   signoff +27.6        0          +9.3      0          0     7,374        release 1.5 with the new clock trees, ``--release`` of all six, SIGNOFF PASS, faults 52 of 52
================== ========= ======= ============ ========== ========= ========== ===== ============ ============================================
