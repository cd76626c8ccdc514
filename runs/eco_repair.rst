ECO stage on the routed design
==============================

``make eco`` runs ``flow/eco_repair.tcl`` on ``6_final.odb``: it extracts the
wires, repairs setup where setup fails and hold at both corners, routes again
the nets whose pins changed, lays filler cells, and hands the database to the
flow's report and GDS steps as the variant ``eco``.

The first trial on route3 ran a full setup repair although nothing failed. It
resized 4,669 cells on paths that met and sent 11,586 nets back to the
router. The stage now repairs setup only where the worst setup slack is
negative. The same trial left the three hold buffers that it added without
wires, since the repair drops the wires of the nets that it changes; the stage
now routes every signal net that has no wire.

On route4 (eco1) the stage found no violation and changed no net:

.. code-block:: text

   [INFO FLW-0220] ECO: 0 nets to route again
   worst slack max 20.99
   worst slack min 13.57
   tns max 0.00

Its first timing report in that session read a hold slack of -15.55 ps before
any change, and 13.57 ps after the second extraction of the same wires. The
hold repair, which sees the second figure, found nothing; sign-off read
12.2 ps of hold on route3. The first figure was not explained. The ECO's
database is not the one that sign-off reads, since it holds no change.
