..
   ----------------------------------------------------------------------------
   fallback-3.rst  -  metal-only ECO, violations by the tie nets
   ----------------------------------------------------------------------------

====================================================
fallback-3: router violations beside the islands
====================================================

Run ``fallback-3`` ran on a working tree over commit ``bb130ab``, with every
tap from its net's driver::

    tap    _002422_                                 spare_i28_oai21_0/B from u_events.llr_evt_flags\[3\]$_SDFF_PP0_/QN, 79.41 um
    tap    net660                                   spare_i28_nor2_0/A from rebuffer660/Y, 25.61 um

The router routed every changed net and the splice passed, but the fresh read
of the result failed the routing stage's checks with 3 router violations, all
M2 end-of-line keepouts beside the used islands. Only the tie net whose cut pin
carried it through had been routed again whole. The other tie nets had lost
only the stubs of their cut pins, and the trunks left to their remaining pins
ran on M2 across the island, where the new pins of the same cells had to be
reached.

Every net that loses a pin and lies wholly on M1 to M4 is now routed again
whole, not only one whose cut pin carries it through. In practice these are
the tie nets of the islands used and the D net of the ring output register.
The island's remaining spare inputs are then joined in the same session as
the new connections, and the router places both. This adds the tie nets to the
rerouted count, 5 of the 33 in run ``fallback-6``.

The result failed its checks, so its timing was not taken in this run. The run
was repeated after the base was rebuilt with the spare flops held (run
``spares-3``), and failed the routing checks again.
