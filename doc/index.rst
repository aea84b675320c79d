==========================================
Naseberry-PSSCH documentation
==========================================

The ``pssch`` block is the LTE-V2X PSSCH combining and sensing-measurement
block of the C-V2X modem, hardened on ASAP7 at 1.1 GHz. Its documents are
listed below.

=============================================== ==========================================================
Document                                        Contents
=============================================== ==========================================================
`Block specification <spec.rst>`_               Design, memories, floorplan, budgets, verification plan
`Interface specification <interface.rst>`_      Ports, packets, registers, resets, outcomes at the ports
`Integration notes <integration.rst>`_          Pin order, placement in the top, hand-off views, neighbours
`Design review <design_review.rst>`_            Faults found in review, their fixes and coverage
`Run records <../runs/index.rst>`_              Runs that decided something, with their figures
=============================================== ==========================================================
