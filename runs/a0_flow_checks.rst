==================================================
Flow checks seen to fail
==================================================

1. Checks
=========

The flow stops on four faults that CI must catch. Each was made to fail once
on a deliberately wrong input, as listed in the following table.

=========================  ==========================================  ===========================================
Check                      Wrong input                                 Tool's lines
=========================  ==========================================  ===========================================
Constraint matching        ``get_ports test_mod`` in a copy of the      ``[WARNING STA-0366] port 'test_mod'``
nothing                    functional SDC                               ``not found.`` then ``Error: ...``
                                                                        ``constraints/satl_func.sdc: STA-0366]``
                                                                        ``port 'test_mod' not found``
Unconstrained endpoint     scan ports cut by false paths (see the       ``func: 32 unconstrained endpoints``
                           scan constraints record)
Unconnected supply         grid without the SRAM macro grid             ``[ERROR PSM-0069] Check connectivity``
                                                                        ``failed on VDD.``
Illegal macro              ``u_bank9`` in place of ``u_bank3`` in       ``Error: floorplan.tcl, 74 macro``
                           row D of a copy of the settings              ``u_port1.u_segbuf.u_bank9.u_sram of row``
                                                                        ``D is not in the netlist``
Buffers removed in a       ``remove_buffers $names`` (the list as one   ``Error: chain2.tcl, 7``
routed round               argument) in a copy of the routed rounds'    ``remove_buffer_chains: 18012 cells``
                           library, on run P's A0 after the second      ``removed for 33 buffers``
                           round
=========================  ==========================================  ===========================================

The floorplan check (``scripts/check_floorplan.py``) is tested by
``tests/test_check_floorplan.py`` on a wrong settings file and a wrong DEF
in ``tests/cases``, each of which must fail, and on a pending row that no
longer matches a miss.

2. Not tested
=============

The opposite stop, a macro of the netlist that has no row, was not
provoked. Macro overlap, orientation and keep-outs are judged by the
floorplan check, whose test provokes them, and legal placement by
``check_placement`` in the detailed placement stage.
