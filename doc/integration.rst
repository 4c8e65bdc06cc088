..
   ----------------------------------------------------------------------------
   integration.rst  -  notes for chip integration
   ----------------------------------------------------------------------------

====================================
Mawenzi-PDCCH integration notes
====================================

1. Instances
============

The modem carries two instances of ``mawenzi_pdcch``, one for each downlink carrier.
Both share one layout. Each instance answers ring frames whose hop count reaches
zero at its node, so the host addresses an instance by its position on the ring and
no strap or parameter tells the instances apart.

2. Views
========

The block is handed over as the views in the following table. Each is built by
``make`` from a clean checkout (section 6).

============================ ==================================================
View                         Contents
============================ ==================================================
GDS                          the routed block with its cells, macros as black
                             boxes of the kit
LEF                          abstract with pins on their edges and M9 supply
                             straps
Liberty                      timing views at SS, TT and FF, written one corner
                             per session
Netlist                      the signed-off Verilog netlist, scan stitched
SPEF                         extracted parasitics for each corner
SDC                          ``constraints/func.sdc`` and
                             ``constraints/shift.sdc``
Cell count by Vt             cells of each threshold flavour and their shares
============================ ==================================================

3. Clocks and resets
====================

``clk`` (1.0 GHz) and ``ring_clk`` (100 MHz) are unrelated, and the block needs no
phase relation between them. Both are driven into the block's south and north
edges. The block's clock tree starts at each clock port, so the top must balance
the ports' arrival against the neighbouring blocks by the latency that the Liberty
view gives.

``rst_n`` and ``ring_rst_n`` are asynchronous, active-low inputs. Each is
synchronized inside the block, so either can be asserted or released at any time.
A reset of one domain alone is allowed during operation. The interface datasheet
states its effect at every port.

4. Port timing
==============

The port budgets below assume the decoder and the search-space unit sit east of the
block and the FFT west of it, and count from the mean clock arrival at the block's
port registers.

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
exactly three cycles.

4.1 Scan ports in the functional mode
-------------------------------------

The specification's limits budget the scan ports in the functional mode too:
with ``scan_en`` low the chains still start and end at registers, so every mode
needs a delay on every port. The scan ports of chains 0 to 6 carry the east edge's
budget in the functional mode (input 350 ps, output 400 ps against ``clk``), and
those of chain 7 the ring's 4 ns against ``ring_clk``. The top needs no more than
that, since nothing drives or reads them outside scan.

5. Power
========

The supply pins are the M9 straps of VDD and VSS. The static IR-drop limit of 3 %
of the supply applies to the block alone. In a hierarchy the drops of the levels
add, so the top must hold its own grid's drop to what is left of the chip's budget
after the block's measured figure (recorded in the README's target table once the
block is routed).

6. Building the views
=====================

``make`` builds each stage from the committed files, with the tools named in
``tools/README.rst``. ``make signoff`` rebuilds every stage from a clean checkout to
GDS and runs the sign-off command and the project's own checks.
