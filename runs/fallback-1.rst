..
   ----------------------------------------------------------------------------
   fallback-1.rst  -  metal-only ECO, plan stopped on a tie net
   ----------------------------------------------------------------------------

==================================================
fallback-1: plan stopped on a tie net
==================================================

The first run of the STATUS FALLBACK ECO ran ``make fallback-eco`` on a working
tree over commit ``bb130ab``, on the base's routed database. The nets were
found by their functions, with at least one candidate for every target::

    net_functions: slot_start: 4 nets, first _011409_ (complement, 8 cells of cone)
    net_functions: core_reset: 18 nets, first _008467_ (true, 0 cells of cone)
    net_functions: status_address: 1 nets, first _026012_ (complement, 15 cells of cone)

The mapping and the netlist edits passed. The wiring plan then stopped::

    metal ECO: the cut pin lies on a through path of its old net

A spare input that the ECO takes leaves its island's tie net, and the plan
takes off the stub of wiring that served only that pin. One such pin lay on
the tie net's M2 trunk, which ran over the island's pins and carried the net
on to the pins beyond it, so no stub could be cut without opening the net.

The plan now routes such a net again whole. A tie net lies wholly on M1 to M4,
so taking all its wiring off changes no frozen layer, and the scratch session
routes it to its remaining pins with the new connections. A net with wiring
above M4 still stops the plan. Run ``fallback-2`` took this change.

Nothing after the plan ran, so neither the routing nor the timing of this
mapping was seen.
