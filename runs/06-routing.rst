==================================
Run 06: global and detailed routing
==================================

The database of run 05 was routed with ``make grt`` and ``make route``
(8 threads). Global routing used the placement's layer adjustments (0.65
on Metal2, 0.50 on Metal3, 0.15 on Metal4 and Metal5) and failed on six
edges after its 30 extra passes::

    Metal3          409079         88071           21.53%             1 /  0 /  3
    Metal5          720338         59951            8.32%             1 /  0 /  3
    Total          1970838        283466           14.38%             2 /  0 /  6
    [ERROR GRT-0116] Global routing finished with congestion.

All six lay in one column of the slot tracker, near x = 975 um between
y = 1,600 and 1,700 um, where the group 1 logic meets the output buffer
band, each one track over a capacity of 20 to 22. The chip as a whole used
14 % of the routing resources. The two horizontal layers now give up a
little less at global routing (0.40 on Metal3, 0.10 on Metal5), set in the
stage's own hook so that placement keeps its settings.

Results
-------

The figures of the two stages are listed below.

==================================  =============  =============
Figure                              First run      Second run
==================================  =============  =============
Global route overflow               6              0
Metal3 derated resources            409,079        498,406
Metal3 usage                        21.5 %         18.8 %
Global route wire length, um        2,585,779      2,530,778
Antenna nets before repair          not reached    212
Diodes, global and detailed route   not reached    176 and 12
Detailed route violations, final    not reached    0
Detailed route wire length, um      not reached    2,006,166
Vias                                not reached    176,859
Global route stage run time         5 min 08 s     3 min 50 s
Detailed route stage run time       not reached    8 min 34 s
==================================  =============  =============

The router reached zero violations in its sixth pass and again after the
antenna diodes were placed. Antenna checks after detailed routing found no
net and no pin.

Timing at global route is left to the flow's own repair, which read
+0.003 ns setup and +0.051 ns hold with both corners loaded. A fresh global
route in a one-corner session read up to 0.3 ns worse, because it routes
again without the stage's layer settings, so the routed and extracted
database is the one judged.
