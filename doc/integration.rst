..
   ----------------------------------------------------------------------------
   integration.rst  -  hand-off datasheet for chip integration
   ----------------------------------------------------------------------------

====================================
Mawenzi-PDCCH integration notes
====================================

1. Block and instances
======================

``mawenzi_pdcch`` is a flat ASAP7 block with nine ``fakeram_256x128`` macros, seven
RE buffers and two LLR buffers. Its core clock ``clk`` runs at 1.0 GHz at the slow
corner (SS, 0.63 V, 100 C), and its register ring runs at 100 MHz on its own clock
``ring_clk``. The block has one supply, VDD, and its ground, VSS. Its functions and
ports are defined in *Mawenzi-PDCCH demodulator: specification* and
*Mawenzi-PDCCH interface*.

The main figures of the routed block are given in the following table, from run
``views-1``, which built the views of commit ``e7fbaa9``.

=========================== ===================================================
Item                        Value
=========================== ===================================================
Die                         147.204 um by 234.360 um (34,499 um^2)
Core margin                 1.08 um on every side
Macros                      nine ``fakeram_256x128``, 16.72 um by 84 um each
Standard cells              55,081 (7,360.5 um^2), not counting 90,062 fill,
                            tap and decap cells
Registers                   7,859 on ``clk``, 698 on ``ring_clk``
Signal routing              M2 to M7
Supply straps               M8 over the macros, M9 over the whole block
=========================== ===================================================

The modem carries two instances of ``mawenzi_pdcch``, one for each downlink carrier.
Both share one layout. Each instance answers ring frames whose hop count reaches
zero at its node, so the host addresses an instance by its position on the ring and
no strap or parameter tells the instances apart.

2. Views
========

2.1 View files
--------------

``make views`` writes the hand-off views into ``build/views/`` from the database
of the post-route ECO stage. Each file is also a make target of its own, named by
its path. The following table gives each file with its contents and its caveats.

.. list-table::
   :header-rows: 1
   :widths: 26 40 34

   * - File
     - Contents
     - Caveats
   * - ``mawenzi_pdcch.gds``
     - The routed layout with the kit's standard-cell layouts and the port pins
       drawn as metal.
     - The SRAMs stand as empty cells named ``fakeram_256x128``, which the
       integrator replaces with the memory's layout (section 2.2). Sign-off's
       DRC deck ran on 72 of the die's 360 windows.
   * - ``mawenzi_pdcch.lef``
     - The abstract, with the block's size, the signal pins by edge and layer
       (section 5), the VDD and VSS pins on the M9 straps (section 6), and
       obstructions over the macros and over the routing layers.
     - Every layer from M1 to M9 is blocked over the die, so a top router
       neither crosses the block nor meets its wires, except that each
       signal pin's layer (M4 or M5) is open from the pin to the die's edge,
       0.072 um around the pin. The read-back's top routes a wire onto each of
       the 423 pins through its opening and measures the wires against the
       obstruction. Before release 1.3.1 this release's abstract blocked the
       pins too (section 10). The drop figure of section 6.3 holds only when
       the top feeds the M9 pins as section 6.2 describes.
   * - ``mawenzi_pdcch_ss.lib``, ``mawenzi_pdcch_tt.lib``,
       ``mawenzi_pdcch_ff.lib``
     - Timing models, each written in a router session of its own for one corner
       from the extracted parasitics. The functional constraints are used
       without their driving cells, and ``scan_en`` is left free, so that the
       models hold the arcs of the shift paths too.
     - No port path passes an SRAM, and no SRAM path sets the minimum period,
       so the models rest on the macro's typical-only view only through the
       load of its clock pin on the tree, which is an estimate. The three
       corners share one extraction. The cell's area is the die's.
   * - ``mawenzi_pdcch.v``
     - The routed netlist without fill, decap and tap cells, scan stitched.
     - The SRAMs are instances of ``fakeram_256x128``. The kit's model of it
       ORs a write into the word, so simulation takes the project's model
       (``tb/fakeram_256x128.sv``).
   * - ``mawenzi_pdcch_physical.v``
     - The same netlist with the fill, decap and tap cells.
     - None beyond those of ``mawenzi_pdcch.v``.
   * - ``mawenzi_pdcch.spef``
     - The parasitics of the routed layout.
     - The kit's extraction rules describe one corner, so one file serves SS,
       TT and FF.
   * - ``mawenzi_pdcch_func.sdc``, ``mawenzi_pdcch_shift.sdc``
     - Plain SDC of the functional and scan shift modes, written from the
       loaded constraints after the clock tree, sourcing nothing.
     - Each port delay counts from the register that ``-reference_pin``
       names, which the committed constraints chose at SS (section 4), and
       so fits this layout only. At SS the files time exactly as the
       committed constraints. At TT and FF those would choose another
       register, and single port slacks then differ by up to 14.2 ps, the
       worst slacks by up to 1.1 ps.
   * - ``vt_mix.rpt``
     - Cells and area by threshold voltage, with the shares against the
       limits (section 2.3). Fill, tap and decap cells are left out.
     - None.
   * - ``README.txt``
     - The list of the view files with their sizes and caveats, and the
       differences of the SDC files at TT and FF.
     - None.

2.2 Macros in the layout
------------------------

The macros are placed as the following table gives (run ``views-1``). The origin is
the lower-left corner of the placed macro, and the orientation is given as in DEF.

========================================= ======== ============ ============ ===========
Instance                                  Buffer   x (um)       y (um)       Orientation
========================================= ======== ============ ============ ===========
``u_re_buffer.g_macro[0].u_sram.u_macro`` RE0      1.080        1.080        S
``u_re_buffer.g_macro[1].u_sram.u_macro`` RE1      29.800       1.080        FS
``u_re_buffer.g_macro[2].u_sram.u_macro`` RE2      59.242       1.080        S
``u_re_buffer.g_macro[3].u_sram.u_macro`` RE3      87.962       1.080        FS
``u_packer.g_macro[0].u_llr.u_macro``     LLR0     129.404      1.080        FS
``u_re_buffer.g_macro[4].u_sram.u_macro`` RE4      1.080        149.040      FN
``u_re_buffer.g_macro[5].u_sram.u_macro`` RE5      29.800       149.040      N
``u_re_buffer.g_macro[6].u_sram.u_macro`` RE6      100.684      149.040      FN
``u_packer.g_macro[1].u_llr.u_macro``     LLR1     129.404      149.040      N
========================================= ======== ============ ============ ===========

2.3 Cells by threshold voltage
------------------------------

The standard cells are divided by threshold voltage as the following table shows
(run ``views-1``). The limits are at most 35 % SLVT and
at least 30 % RVT, and the Vt check holds both the count and the area to them.

====== ========= ========= ============= =========
Vt     Cells     Share     Area (um^2)   Share
====== ========= ========= ============= =========
RVT    36,447    66.2 %    5,322.2       72.3 %
LVT    12,453    22.6 %    1,510.9       20.5 %
SLVT   6,181     11.2 %    527.4         7.2 %
Total  55,081    100 %     7,360.5       100 %
====== ========= ========= ============= =========

2.4 Building and checking the views
-----------------------------------

``make`` builds each stage from the committed files, with the tools named in
*Tools of the flow*. ``make signoff`` rebuilds every stage from a clean checkout to
the GDS and the views, and runs the project's own checks and the sign-off command.
``make views-check`` reads every view back in a clean router session and fails on
any error, on a constraint that matches nothing, or on a pin that the top's
wire cannot reach through its opening.
``make handoff-report`` writes the clock insertion delays and port timing of
sections 3.2 and 4.2 to ``build/eco/handoff_ss.rpt`` and
``build/eco/handoff_ff.rpt``, in one router session for each corner.

3. Clocks and resets
====================

3.1 Clocks
----------

``clk`` (1.0 GHz) and ``ring_clk`` (100 MHz) are unrelated, and the block needs no
phase relation between them. ``clk`` enters at the south edge and ``ring_clk`` at
the north edge, both on M5. The block's clock tree starts at each clock port, so
the top must balance the ports' arrival against the neighbouring blocks by the
insertion delay of section 3.2.

3.2 Clock insertion delay
-------------------------

The following table gives the insertion delay from the rising edge at each clock
port (run ``views-1``, ``make handoff-report``). The edge
at the port is ideal, and the figures carry the constraints' on-chip derates. The
minimum is the earliest arrival with the early derate, the maximum the latest with
the late derate, and the mean is taken over the midpoints of the two.

============ =========== ===== ======== ======== ======== ======== ======== ========
Clock        Sinks       Count SS min   SS mean  SS max   FF min   FF mean  FF max
                               (ps)     (ps)     (ps)     (ps)     (ps)     (ps)
============ =========== ===== ======== ======== ======== ======== ======== ========
``clk``      registers   7,859 236.7    264.2    295.2    142.2    159.9    181.0
``clk``      macros      9     199.4    216.6    235.9    109.2    125.5    145.0
``ring_clk`` registers   698   82.3     90.7     99.3     49.5     54.6     59.8
============ =========== ===== ======== ======== ======== ======== ======== ========

The macros are clocked ahead of the registers that feed them, to serve hold at
their inputs (specification, section 8.1). The clock report of the same build
gives the lead as 49.5 to 57.8 ps at SS and 29.1 to 50.0 ps at FF. With the
``BUFx4`` driver that the constraints put on each clock port, every arrival is
about 13 ps later at SS and 5 ps later at FF than the table gives. The timing
views give the same range without the derates in their clock tree path arcs.

3.3 Ring clock domain
---------------------

``ring_clk`` clocks the ring node, which forwards the ring's frames and holds the
live, pending and committed configuration sets and the STATUS mirror, and the
ring reset's synchronizer. The domain's 698 registers form scan chain 7. Its
ports are ``ring_clk``, ``ring_rst_n``, ``ring_in_*`` and ``ring_out_*`` on the
north edge, and ``scan_in[7]`` and ``scan_out[7]`` on the south edge. Two
four-phase handshakes cross to ``clk``, one for the configuration transfer and one
for the STATUS mirror (interface datasheet, sections 4.3 and 4.4).

3.4 Resets
----------

``rst_n`` and ``ring_rst_n`` are asynchronous, active-low inputs. Each is
synchronized by two flops in its own clock domain, so either can be asserted or
released at any time, and the top needs no timing budget for them. A reset of one
domain alone is allowed during operation. The interface datasheet states its
effect at every port and the first cycles after it.

The constraints bound each reset's path into its synchronizer to one period of its
clock. The following table gives the path with the first flop's setup time and
its bound (run ``views-1``). The timing views carry a
setup arc from each reset to its clock for the same path.

=============== ============ ============ ============ ============
Reset           Clock        SS (ps)      FF (ps)      Bound (ps)
=============== ============ ============ ============ ============
``rst_n``       ``clk``      73.9         36.7         1,000
``ring_rst_n``  ``ring_clk`` 56.0         28.3         10,000
=============== ============ ============ ============ ============

4. Port timing
==============

The port budgets below assume the decoder and the search-space unit sit east of the
block and the FFT west of it. They count from the clock pin of the register whose
arrival lies nearest the mean over all the block's registers, which the hand-off
SDC names as the reference pin of each port delay.

================= ========= ========= ============================================
Ports             Input     Output    Note
================= ========= ========= ============================================
``fft_*``         450 ps    450 ps    west edge
``llr_*``         350 ps    400 ps    east edge
``cand_*``        350 ps    400 ps    east edge
``ring_*``        4 ns      4 ns      north edge, against ``ring_clk``, 10 fF
``scan_*``        4 ns      4 ns      shift mode, 100 MHz (section 4.1)
================= ========= ========= ============================================

Every output leaves a register. The LLR response follows an accepted request by
exactly three cycles. The clock arrival at every port register lies within
7.1 ps of the mean over all registers at SS, and within 6.5 ps at FF (clock
report, run ``views-1``).

4.1 Scan ports in the functional mode
-------------------------------------

The locked sign-off limits budget the scan ports in the functional mode too,
because with ``scan_en`` low the chains still start and end at registers, and
every mode needs a delay on every port. The scan ports of chains 0 to 6 carry the
east edge's budget in the functional mode (input 350 ps, output 400 ps against
``clk``), and those of chain 7 the ring's 4 ns against ``ring_clk``. The top needs no more
than that, because nothing drives or reads them outside scan.

4.2 Timing at the ports
-----------------------

The figures below count from the rising edge at the block's clock port, as a top
budgets them. Setup and hold are the times that an input must be stable before
and after the capturing edge, and a negative hold needs none. Clock-to-out is the
latest (max) and earliest (min) change of an output after the launching edge. The
inputs have an ideal transition, and the outputs carry the constraints' loads
(4 fF, 10 fF on ``ring_out_*``). The figures carry the constraints' on-chip derates
and no clock uncertainty, and the scan ports give the same figures with
``scan_en`` high and low.

The input figures are given in the following table (run ``views-1``, ``make
handoff-report``).

============================== ====== ============ ========= ======== ========= ========
Inputs                         Edge   Clock        SS setup  SS hold  FF setup  FF hold
                                                   (ps)      (ps)     (ps)      (ps)
============================== ====== ============ ========= ======== ========= ========
``fft_*`` inputs               West   ``clk``      143.1     176.9    65.7      112.3
``cand_*`` inputs              East   ``clk``      146.3     157.9    39.9      115.5
``llr_*`` inputs               East   ``clk``      174.7     151.4    46.8      113.8
``ring_in_*``                  North  ``ring_clk`` 1,325.0   37.3     633.1     30.8
``scan_in[6:0]``               South  ``clk``      43.5      163.7    -25.5     120.2
``scan_in[7]``                 South  ``ring_clk`` 102.9     -19.3    45.2      -8.9
``scan_en``                    South  ``clk``      357.7     -13.9    193.0     12.9
============================== ====== ============ ========= ======== ========= ========

``scan_en`` is held constant in both modes and has no budget in the constraints.
Its row is timed with the case analysis taken off, as the timing views are, and
serves a top that changes it between shift and capture.

The output figures are given in the following table (run ``views-1``, ``make
handoff-report``).

============================== ====== ============ ======== ======== ======== ========
Outputs                        Edge   Clock        SS max   SS min   FF max   FF min
                                                   (ps)     (ps)     (ps)     (ps)
============================== ====== ============ ======== ======== ======== ========
``fft_ready``                  West   ``clk``      590.0    498.3    331.2    281.4
``cand_ready``                 East   ``clk``      487.3    410.2    260.5    226.0
``llr_req_ready``              East   ``clk``      481.0    407.6    259.5    223.7
``llr_rsp_*``                  East   ``clk``      480.9    383.2    259.4    212.7
``llr_evt_*``                  East   ``clk``      479.7    380.4    260.1    210.5
``ring_out_*``                 North  ``ring_clk`` 294.5    224.8    147.7    118.0
``scan_out[6:0]``              South  ``clk``      648.4    402.2    339.0    223.0
``scan_out[7]``                South  ``ring_clk`` 604.2    512.4    289.7    250.7
============================== ====== ============ ======== ======== ======== ========

5. Pins
=======

The signal pins lie on the die's edges, on M4 at the west and east edges and on M5
at the north and south edges. Each pin is a shape of 0.084 um by 0.024 um that
reaches the die's edge. The following table gives the pins of each port group and
the span of their centres along the edge, in y for the west and east edges and in
x for the north and south edges (run ``views-1``). The
abstract gives every pin's shape.

=============== ====== ====== ===== ====================
Ports           Edge   Layer  Pins  Span (um)
=============== ====== ====== ===== ====================
``fft_*``       West   M4     139   124.620 to 148.428
``cand_*``      East   M4     20    112.236 to 119.244
``llr_req_*``   East   M4     11    123.948 to 125.196
``llr_release`` East   M4     1     148.428
``llr_rsp_*``   East   M4     109   110.124 to 126.636
``llr_evt_*``   East   M4     24    126.060 to 143.052
``ring_clk``    North  M5     1     75.948
``ring_in_*``   North  M5     49    81.996 to 91.596
``ring_out_*``  North  M5     49    82.764 to 93.036
``ring_rst_n``  North  M5     1     88.428
``clk``         South  M5     1     54.444
``rst_n``       South  M5     1     58.188
``scan_en``     South  M5     1     58.092
``scan_in``     South  M5     8     47.532 to 48.204
``scan_out``    South  M5     8     57.324 to 57.996
=============== ====== ====== ===== ====================

6. Power
========

6.1 Supply pins
---------------

The block's supply pins are its M9 straps, 1.6 um wide, which run the height of
the core from about 1.0 um to 233.3 um. The straps of the two nets alternate
every 4 um, as the following table gives (run ``views-1``).

====== ====== ======= ================================
Net    Layer  Straps  Centre x (um)
====== ====== ======= ================================
VDD    M9     18      7.08 + 8k, k = 0 to 17
VSS    M9     18      3.08 + 8k, k = 0 to 17
====== ====== ======= ================================

6.2 Connection to the chip grid
-------------------------------

The drop analysis assumes that the chip's straps cross the block's M9 straps every
50 um for each net, at the bump pitch. Every strap is then fed at five points
50 um apart, at y = 17.18, 67.18, 117.18, 167.18 and 217.18 um, which makes 90
points for each net. A top that feeds the straps at fewer points must analyse the
drop again.

6.3 Static drop and power
-------------------------

With that connection the static IR drop is 2.05 % of the supply on VSS, and lower
on VDD (run ``signoff-6``), against a limit of 3 % that applies to the block alone.
In a hierarchy the drops of the levels add, so the top must hold its own grid's
drop to what is left of the chip's budget after the block's 2.05 %. The block
draws 81.2 mW on the workload at TT, 61.4 mW of it in the macros (run
``signoff-6``).

7. Scan
=======

The block has eight scan chains, stitched after placement. Chain ``k`` runs from
``scan_in[k]`` to ``scan_out[k]``, and ``scan_out[k]`` repeats ``scan_in[k]`` after
as many shift cycles as the chain is long. The chains are given in the following
table (run ``views-1``).

============== ============ ==========
Chains         Clock        Length
============== ============ ==========
0, 3           ``clk``      1,122
1, 2, 4, 5, 6  ``clk``      1,123
7              ``ring_clk`` 698
============== ============ ==========

``scan_en`` selects the scan inputs of every scan flop and opens every clock gate,
and must be low in functional operation. In shift both clocks run at 100 MHz, and
the scan ports are budgeted as section 4 gives. No chain crosses a clock domain.

8. Estimated figures
====================

The figures in the following table rest on estimates, for the reasons given.

=================================== ===============================================
Figure                              Basis
=================================== ===============================================
Timing through the SRAMs            The macro has a typical-only view, which serves
                                    every corner with a derate of 10 % in sign-off
                                    and in the timing views.
Power, 81.2 mW                      The macros' stated power.
Static IR drop, 2.05 %              Each macro taken at 4 mW and its Liberty power
                                    added, with the feed of section 6.2.
Timing at TT and FF                 The kit's extraction rules describe one corner,
                                    whose parasitics serve every corner.
=================================== ===============================================

9. Release 1.1
==============

Release 1.1 is release 1.0 with symmetric LLR saturation, made as an ECO on the
routed layout (*Mawenzi-PDCCH release 1.1: symmetric LLR saturation*). At the
LLR port, every LLR of a word on ``llr_rsp_data`` now lies from -31 to +31, and
the code ``100000`` (-32) is never read. Where release 1.0 gave -32, release 1.1
gives -31, and every other LLR, event and port is as before. Ports, pins, the
outline, the clock tree and the placement of every cell are those of release
1.0, so the pin map, supply pins, scan chains and port budgets of the sections
above hold unchanged.

``make llr-views`` writes release 1.1's views into ``build/llr_symmetric/views/``
in the same set and formats as section 2, and ``make llr-views-check`` reads them
back. The views differ from release 1.0's as the following table gives (run
``llr-eco-1``).

======================================= ===========================================
View                                    Difference from release 1.0
======================================= ===========================================
``mawenzi_pdcch.lef``, both SDC files   none
Liberty at SS, TT and FF                the arcs of ``scan_in[5]`` alone, by at
                                        most 0.3 ps, from one net the router
                                        rewired beside the ECO's
GDS, netlists, SPEF                     the four added cells and their nets
``vt_mix.rpt``                          55,085 cells, four more LVT cells, the
                                        shares unchanged
======================================= ===========================================

10. The 1.1 GHz grade
=====================

The 1.1 GHz grade of release 1.2 (*Mawenzi-PDCCH release 1.2: the 1.1 GHz speed
grade*) has release 1.1's function with the core clock at 909 ps at SS. Its
outline, pins, supply pins, macros, scan chains and port budgets in
picoseconds are those of the sections above, so it replaces release 1.1
without change at the pins. Its clock insertion delay and port timing at 909 ps
are given in that document (section 4).

``make grade-views`` writes the grade's views into ``build/grade_1100mhz/views/``
in the same set and formats as section 2, and ``make grade-views-check`` reads
them back. The grade's abstract was the first to leave each signal pin's
layer open. Release 1.3.1 gave releases 1.0 and 1.1 the same form, as the
following table gives.

============= ================================ =========================================
Build         Views                            Abstract
============= ================================ =========================================
Release 1.0   ``build/views``                  every layer blocked, except each signal
                                               pin's layer (M4 or M5) from the pin to
                                               the die's edge, 0.072 um around it;
                                               until release 1.3.1 every layer blocked
                                               over the whole die, pins included
Release 1.1   ``build/llr_symmetric/views``    as release 1.0, byte for byte
1.1 GHz grade ``build/grade_1100mhz/views``    as release 1.0, from release 1.2 on
============= ================================ =========================================

The old form left every pin under the obstruction, which a top router that
honours it cannot enter. No layout changed, and every other view of releases
1.0 and 1.1 is the same file as before (run ``signoff-13``). A checkout of
``f06f882`` or ``c5a24e8`` still builds the old form.

11. Release 1.3
===============

11.1 Builds and views
---------------------

Release 1.3 (*Mawenzi-PDCCH release 1.3: spare cells and STATUS FALLBACK*) has
two builds. The base is the 1.1 GHz grade laid out again with 52 islands of
spare cells, and the ECO changes the base's M1 to M4 and V1 to V3 to make
STATUS bit 3 read the FALLBACK flag. Both keep the grade's outline, pins,
supply pins, macros, clocks and port budgets, so section 10 holds for them.
Their views are given in the following table.

============= ================================ ============================================
Build         Views                            Abstract and timing
============= ================================ ============================================
Base          ``build/spares/views``           The grade's open abstract, each signal pin's
                                               layer open from the pin to the die's edge.
                                               Timing views of the base's own layout
ECO           ``build/status_fallback/views``  Its own, from the ECO's database (section
                                               11.3). The LEF is the base's byte for byte
============= ================================ ============================================

``make spares-views`` writes the base's views in the set and formats of
section 2, and ``make spares-views-check`` reads them back. The read-back times
both modes on 57,468 cells and routes a top onto all 423 pins through their
openings. The base's netlist has 832 spare cells named
``spare_<island>_<kind>_<n>``. Their logic outputs drive nothing and their
inputs are tied low, and their flops are in the scan chains, which are 13
flops longer each on ``clk`` and 14 on ``ring_clk`` than the grade's (section 7,
and *Mawenzi-PDCCH release 1.3: spare cells and STATUS FALLBACK*, section 2.4).

Release 1.3.1 gives the ECO hand-off views of its own (section 11.3) and
gives the ports whose timing it changes from its timing models (section
11.4). Before it, the ECO had none, and a chip-level run had to read the
ECO's DEF, GDS, netlist and SPEF from its build folders.

The ECO is signed off. Its setup at SS is 0.05 ps better than the base's and
its hold at FF 0.005 ps worse, both within the 1 ps that its sign-off allows
(*Mawenzi-PDCCH release 1.3: spare cells and STATUS FALLBACK*, section 5).

11.2 STATUS bit 3 for firmware
------------------------------

In releases 1.0 to 1.2 and in the base, STATUS bit 3 reads 0. With the ECO it
reads FALLBACK, which is 1 after the SLOT event of a processed slot when any
BUNDLE or CANDIDATE event of that slot carried the FALLBACK flag, and 0 from
the acceptance of the next slot's first beat. Its value in each case of slot
end and reset is given in the interface datasheet of the patched copy
(*Mawenzi-PDCCH interface*, section 4.4). No other field of STATUS and no other
register changes.

Firmware should read the bit more than 120 ns after the SLOT event, once the
status mirror has carried it, as it reads bit 2 and the slot count. The block
has no register that tells the ECO from the base, so firmware that runs on
both must learn the build from the chip, and must not take a 0 in bit 3 on a
block without the ECO to mean that no slot fell back.

11.3 Views of the metal-only ECO
--------------------------------

``make fallback-views`` writes the ECO's views into
``build/status_fallback/views/`` from the ECO's own database, in the set and
formats of section 2.1, with two reports beside them. ``make
fallback-views-check`` reads them back as section 2.4 describes: it times both
modes on the ECO's netlist, SPEF and SDC, and routes a top onto all 423 pins
through the openings. Each file is given with its caveats in the following
table. The caveats of section 2.1 hold as well.

.. list-table::
   :header-rows: 1
   :widths: 26 40 34

   * - File
     - Contents
     - Caveats
   * - ``mawenzi_pdcch.gds``
     - The ECO's routed layout, with the commit's date.
     - The base's mask set serves for every layer but M1 to M4 and V1 to V3
       (``mawenzi_pdcch_changes.rpt``).
   * - ``mawenzi_pdcch.lef``
     - The abstract, equal to the base's byte for byte. ``make
       fallback-views`` stops on any difference.
     - None beyond the base's.
   * - ``mawenzi_pdcch_ss.lib``, ``mawenzi_pdcch_tt.lib``,
       ``mawenzi_pdcch_ff.lib``
     - Timing models from the ECO's own extraction, each written in a
       session of its own corner.
     - The extraction is the router's, as for every build's views. Sign-off
       extracts again, and its goals judged the ECO's setup and hold.
   * - ``mawenzi_pdcch.v``, ``mawenzi_pdcch_physical.v``
     - The ECO's routed netlists. The 21 spares that the ECO took now carry
       logic, and the 759 others stay tied off.
     - None beyond the base's.
   * - ``mawenzi_pdcch.spef``
     - The parasitics of the ECO's layout, extracted by the ECO stage.
     - One extraction serves SS, TT and FF.
   * - ``mawenzi_pdcch_func.sdc``, ``mawenzi_pdcch_shift.sdc``
     - Plain SDC of both modes, written from the committed constraints on the
       ECO's layout.
     - The committed constraints choose each clock's reference register on
       the layout that they time. On the ECO's, the new wires' coupling moves
       the mean clock arrival by 0.003 ps on ``clk`` and 0.025 ps on
       ``ring_clk``, and other registers are chosen than in the base's SDC
       (section 11.4).
   * - ``vt_mix.rpt``
     - Cells and area by threshold voltage.
     - None.
   * - ``mawenzi_pdcch_changes.rpt``
     - The change report: each spare used, with its island, kind, master, Vt
       and place, each net added or rewired with its layers in the base and
       in the ECO, and the masks that differ from the base's.
     - A chip taped out with the base needs the seven masks M1, V1, M2, V2,
       M3, V3 and M4 made again.
   * - ``mawenzi_pdcch_spares.rpt``
     - The spare inventory after the ECO: each island's free cells by kind
       and Vt, with the used ones marked.
     - The next metal-only ECO starts from it, on the ECO's database.
   * - ``README.txt``
     - The list of the files with their sizes and caveats.
     - None.

11.4 Port timing of the ECO
---------------------------

``make fallback-port-models`` times each port of the base's and of the ECO's
timing models at SS (setup) and FF (hold) in the same way. Each model stands in
a top whose ports meet its pins and is timed with the base's functional
hand-off SDC. The model holds no register, so each port delay counts from the
arrival of the SDC's reference register on the base's netlist and SPEF. Every
port whose slack changed by 0.1 ps or more is given in the following table,
from the report ``build/status_fallback/checks/port_models.rpt`` of run
``signoff-13``. The other 354 timed ports are unchanged.

======================== ========== ========== ========== ========
Port                     Check      Base (ps)  ECO (ps)   Change
======================== ========== ========== ========== ========
``ring_in_data[3]``      Setup, SS  5735.2     5647.1     -88.12
``llr_evt_flags[3]``     Setup, SS  260.3      250.0      -10.29
``llr_rsp_data[85]``     Setup, SS  250.5      246.0      -4.47
``llr_rsp_data[55]``     Setup, SS  249.3      245.0      -4.32
``fft_slot[5]``          Setup, SS  147.6      145.1      -2.53
``llr_evt_addr[2]``      Setup, SS  249.8      248.6      -1.26
``ring_in_data[8]``      Setup, SS  5734.9     5733.8     -1.10
``ring_in_data[34]``     Setup, SS  4943.4     4942.5     -0.92
``llr_rsp_data[54]``     Setup, SS  231.1      230.3      -0.83
``ring_in_data[13]``     Setup, SS  5743.9     5743.2     -0.75
``ring_in_data[35]``     Setup, SS  4942.5     4941.7     -0.74
``ring_in_data[6]``      Setup, SS  5750.8     5750.1     -0.69
``ring_in_data[33]``     Setup, SS  4929.0     4928.4     -0.66
``ring_in_data[32]``     Setup, SS  4927.0     4926.3     -0.65
``ring_in_data[44]``     Setup, SS  4691.4     4690.8     -0.64
``ring_in_data[46]``     Setup, SS  4859.9     4859.3     -0.64
``ring_in_data[42]``     Setup, SS  4577.3     4576.7     -0.64
``ring_in_data[43]``     Setup, SS  4638.3     4637.7     -0.64
``ring_in_data[47]``     Setup, SS  4886.4     4885.8     -0.64
``ring_in_data[40]``     Setup, SS  4501.0     4500.3     -0.63
``ring_in_data[41]``     Setup, SS  4503.5     4502.9     -0.63
``ring_in_data[45]``     Setup, SS  4786.0     4785.4     -0.63
``ring_in_valid``        Setup, SS  4851.7     4851.1     -0.63
``ring_in_data[0]``      Setup, SS  5746.2     5745.6     -0.56
``ring_in_data[36]``     Setup, SS  4963.2     4962.7     -0.54
``ring_in_data[37]``     Setup, SS  4958.7     4958.1     -0.54
``ring_in_data[38]``     Setup, SS  4956.3     4955.7     -0.54
``ring_in_data[39]``     Setup, SS  4957.5     4957.0     -0.54
``ring_in_data[18]``     Setup, SS  5788.1     5787.6     -0.49
``ring_in_data[14]``     Setup, SS  5745.2     5744.7     -0.44
``llr_req_addr[2]``      Setup, SS  278.0      277.6      -0.43
``ring_in_data[2]``      Setup, SS  5723.0     5722.7     -0.36
``ring_in_data[12]``     Setup, SS  5731.7     5731.3     -0.35
``llr_evt_flags[0]``     Setup, SS  241.3      241.1      -0.28
``llr_release``          Setup, SS  179.9      179.7      -0.28
``llr_evt_addr[5]``      Setup, SS  267.5      267.2      -0.27
``llr_evt_addr[1]``      Setup, SS  260.8      260.5      -0.26
``llr_evt_addr[7]``      Setup, SS  251.7      251.4      -0.26
``llr_evt_addr[6]``      Setup, SS  262.0      261.7      -0.26
``llr_evt_addr[3]``      Setup, SS  256.8      256.6      -0.20
``llr_evt_valid``        Setup, SS  265.2      265.0      -0.20
``llr_evt_flags[1]``     Setup, SS  260.7      260.5      -0.20
``llr_evt_kind[1]``      Setup, SS  253.2      253.1      -0.19
``llr_evt_addr[0]``      Setup, SS  269.9      269.7      -0.19
``llr_evt_id[6]``        Setup, SS  261.0      260.8      -0.19
``llr_evt_flags[2]``     Setup, SS  261.5      261.3      -0.18
``llr_evt_id[7]``        Setup, SS  262.8      262.6      -0.18
``llr_evt_id[0]``        Setup, SS  251.5      251.3      -0.15
``ring_in_data[22]``     Setup, SS  5785.9     5785.7     -0.14
``ring_in_data[19]``     Setup, SS  5782.8     5782.6     -0.14
``ring_in_data[21]``     Setup, SS  5773.6     5773.5     -0.14
``ring_in_data[17]``     Setup, SS  5782.3     5782.2     -0.14
``llr_evt_id[5]``        Setup, SS  253.9      253.8      -0.14
``ring_out_data[0]``     Setup, SS  5767.6     5767.5     -0.14
``ring_in_data[20]``     Setup, SS  5789.8     5789.6     -0.13
``ring_in_data[31]``     Setup, SS  5799.4     5799.3     -0.13
``fft_ready``            Setup, SS  55.9       55.8       -0.12
``llr_req_addr[6]``      Setup, SS  267.5      267.4      -0.11
``ring_in_data[28]``     Setup, SS  5843.7     5843.6     -0.11
``ring_out_data[17]``    Setup, SS  5771.9     5771.8     -0.11
``ring_out_data[25]``    Setup, SS  5762.1     5762.0     -0.10
``ring_in_data[15]``     Setup, SS  5741.3     5741.5     +0.21
``ring_in_data[11]``     Setup, SS  5749.4     5749.7     +0.30
``fft_first``            Hold, FF   36.8       36.7       -0.11
``llr_evt_addr[6]``      Hold, FF   33.8       33.9       +0.10
``llr_evt_addr[1]``      Hold, FF   34.2       34.3       +0.10
``llr_evt_addr[7]``      Hold, FF   37.8       37.9       +0.10
``llr_evt_addr[5]``      Hold, FF   31.8       31.9       +0.10
``llr_evt_flags[0]``     Hold, FF   41.6       41.7       +0.11
``ring_in_data[34]``     Hold, FF   18.8       18.9       +0.11
``fft_valid``            Hold, FF   32.9       33.1       +0.17
``llr_req_addr[2]``      Hold, FF   25.9       26.1       +0.19
``ring_in_data[4]``      Hold, FF   19.1       19.4       +0.32
``llr_rsp_data[54]``     Hold, FF   47.0       47.3       +0.35
``llr_evt_addr[2]``      Hold, FF   39.0       39.5       +0.49
``fft_slot[5]``          Hold, FF   40.9       42.1       +1.20
``llr_rsp_data[55]``     Hold, FF   39.2       40.9       +1.71
``llr_rsp_data[85]``     Hold, FF   38.5       40.3       +1.75
``llr_evt_flags[3]``     Hold, FF   35.1       38.3       +3.18
``ring_in_data[3]``      Hold, FF   18.9       42.2       +23.30
======================== ========== ========== ========== ========

``ring_in_data[3]`` passes the STATUS read's new spares on its way to
``ring_out_data[3]`` of the next ring node, and keeps 5.6 ns of its 10 ns
period. ``llr_evt_flags[3]`` drives the event bit's spare flop and inverter
besides its own load, and loses 10.3 ps of its 260 ps. The others change by
coupling to the new wires. The same comparison at the router's extraction,
inside ``make fallback-eco``, gives the same changes within 0.3 ps and stops
the ECO when a port loses more than 10 ps, or a tenth of its slack where that
is more (run ``fallback-ports-1``).

The figures count from the base's reference registers. The ECO's own SDC
(section 11.3) counts its port delays from ``u_scheduler.prep_unit[6]`` on
``clk`` and ``u_ring_node.ring_out_data[29]`` on ``ring_clk``, in place of the
base's ``g_lane[0].u_lane.rho_im_q[10]`` and ``u_ring_node.live_fields[100]``.
Their clock paths share another part of the tree with each port register, so
the ECO's netlist timed with its own SDC reads every output of a clock 1.7 to
11.4 ps better than with the base's, with no change on the path itself (run
``fallback-ports-1``). A top that compares the ECO with the base should use the
table above.

12. Release 1.4
===============

12.1 Build and views
--------------------

Release 1.4 (*Mawenzi-PDCCH release 1.4: power recovery*) is release 1.1 with
finer clock gating, laid out again at 1.0 GHz. Its function, outline, pins,
supply pins, macros, scan chains, port budgets and the cycle timing of every
port are those of release 1.1, so it replaces release 1.1 in a chip without
change at the pins, and sections 1 to 9 hold for it. Its standard cells take
12.09 mW on the workload at TT against release 1.1's 19.80 mW.

``make power-views`` writes its views into ``build/power/views/`` in the set
and formats of section 2.1, and ``make power-views-check`` reads them back. The
abstract has the open form of section 10, and every other view is the build's
own, from its own netlist and extraction. The build is signed off (run
``power-4``), and a clean ``make signoff`` of commit ``8d68cd1`` rebuilt all
six configurations with SIGNOFF PASS for each (run ``signoff-16``). The clean
rebuild of the release commit and the release runs on its build (run
``releases-4``) are recorded in ``runs/``, and the README gives their
verdicts.

12.2 What differs from release 1.1
----------------------------------

The new netlist has its own clock tree, which moves the clock insertion delay
and the port timing. The release 1.4 datasheet gives both at SS and FF beside
release 1.1's, in the form of sections 3.2 and 4.2 (*Mawenzi-PDCCH release
1.4: power recovery*, section 6). The changes that a top is most likely to
meet are given in the following table (run ``power-4``).

=================================== ================ ================
Figure at SS                        Release 1.1      Release 1.4
=================================== ================ ================
``clk`` registers, mean insertion   264.2 ps         246.7 ps
``clk`` macros, mean insertion      216.6 ps         203.6 ps
``ring_clk`` registers, mean        90.7 ps          91.7 ps
``fft_*`` inputs, setup             143.1 ps         198.4 ps
``llr_req_ready``, clock-to-out max 481.0 ps         525.8 ps
Port register skew                  6.9 ps           16.1 ps
=================================== ================ ================

The port register skew lies within the 50 ps of the limits, and every port
budget is met. ``make power-port-models`` times each port of both releases'
timing models with release 1.1's hand-off SDC, and 420 of 421 timed ports
change by 0.1 ps or more, by 53.4 ps at most on a functional port
(``fft_first``). Those delays count from release 1.1's reference register,
which in release 1.4 sits behind a bank gate, so part of each change reflects
that choice. The build's own SDC names its own reference registers
(``u_estimator.u_solver.gain_slots[152]`` and ``u_ring_node.cfg_data[206]``),
and the same caveats as section 2.1 hold for it.

12.3 Clock gates
----------------

The netlist holds 60 ``ICG`` cells where release 1.1 has 4: the four unit
gates and 56 bank gates, with 7,439 of the 8,557 registers behind a gate. Each
gate's test enable is ``scan_en``, so every gate passes the clock in shift and
the 8 chains shift as in section 7. Each enable is ORed with the synchronized
reset of its unit, so the reset behaviour of section 3.4 holds. The
gates are ordinary cells of the netlist, timed in both modes, and a top needs
no constraint for them. The macros' clock pins stay on the ungated clock.

13. Release 1.5
===============

13.1 Builds and views
---------------------

Release 1.5 (*Mawenzi-PDCCH release 1.5: four RTL mends in every build*)
mends four faults of the RTL in all six builds and lays each out again. Every
build keeps its function, clock, outline, supply pins, macros, scan chains and
port budgets, and release 1.0's signal pins at their places, layers and sizes,
which ``flow/pins.def`` holds and the frozen check of every build that copies
them compares with release 1.0's ECO DEF. Each build replaces the same build
of the earlier releases in a chip without change at the pins, and sections 1
to 12 hold for it, with the figures of this section. The base laid out again
has 51 islands of spare cells where release 1.3's had 52, because the islands
follow the new placement's registers; the ECO of STATUS FALLBACK uses 21
spares in five of them.

Each build writes its views as before, with the same targets, folders and
formats. The views are the new layouts', so the clock insertion delay and
the port timing of sections 3.2 and 4.2 move by a few picoseconds in
release 1.0, the grade and the base. The power build's tree now has a
buffer below the root on the register side, as the other builds' trees
have, so that each macro leads its registers by 60 to 71 ps at SS (run
``signoff-19``, ``make power-handoff-report`` on its build). Its registers
of ``clk`` are clocked later than in release 1.4, at SS by 42.9 ps on the mean (289.6 against 246.7 ps, from 252.2 to
324.2 ps) and at FF by 25.9 ps (177.7 against 151.8 ps), and its macros at
SS by 22.4 ps (226.0 against 203.6 ps). A top that balanced its clock to
release 1.4's views must balance it again to the new ones. Every port
budget is met, since the budgets count from the mean arrival at the
registers. ``make handoff-report``, and the same
target with the prefix ``grade-``, ``spares-`` or ``power-``, writes the
insertion delay and port timing of release 1.0, the grade, the base and the
power build at SS and FF in the form of those sections. Release 1.1 and the
STATUS FALLBACK ECO keep the figures of the layouts that they change, within
the port checks of sections 9 and 11.4.

13.2 What a top sees
--------------------

The changes at the ports are those of the interface datasheet. The
following table gives what a decoder, firmware or a testbench of the top
meets.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Behaviour
     - Release 1.5
   * - ``llr_release`` pulse in the cycles before the slot's SLOT event
       reaches the port
     - Ignored, as the interface datasheet says. ``fft_ready`` rises only
       in the cycle after a pulse in the SLOT event's cycle or later. Earlier
       releases took a pulse from the cycle after processing ended inside
       the block, one or more cycles before the event.
   * - STATUS after a ring reset
     - 0 until the first transfer whose request rises after the reset, then
       a core state at most 120 ns old. Earlier releases could return a core
       state from before the reset.
   * - STATUS after a core reset
     - The last value for at least 48 ``clk`` cycles and two ``ring_clk``
       cycles after the reset, then busy 0 and count 0, within 120 ns.
       Earlier releases could capture the holding word while it changed.
   * - Assertions of the RTL in a simulation of the top
     - ``word_written_in_time`` and ``tag_spacing`` no longer fire after a
       core reset of one or two cycles.
