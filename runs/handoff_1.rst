Hand-off views, first recorded run
==================================

``make handoff`` on the partition of f24e0cd (revision A) and its revision B ECO, and the top's layout of c67bade,
in a build folder that held every stage already: the four hand-off folders were written afresh (2 threads,
1 minute 45 seconds in all; ``flow/handoff/``).

.. list-table::
   :header-rows: 1

   * - Folder
     - Files
     - Size
   * - ``build/handoff/egr_port/A`` and ``B``
     - GDS, LEF abstract, Liberty at SS, TT and FF, netlist, SPEF, SDC of the functional and shift modes, pin order
       (10 and ``SHA256SUMS``)
     - 142 MB each
   * - ``build/handoff/egr_top/A`` and ``B``
     - GDS, LEF abstract, Liberty at SS, TT and FF, netlist, SPEF, SDC of the functional and shift modes
       (9 and ``SHA256SUMS``)
     - 718 MB each

The lines that the views' sessions print (revision A's top; revision B's reads the same, and its partition's
functional setup at SS is 15.6 ps against 15.7 ps)::

    handoff: egr_port func worst setup 15.7 ps, worst hold 38.7 ps at SS
    handoff: egr_port shift worst setup 5297.9 ps, worst hold 38.7 ps at SS
    handoff: egr_top func worst setup 3.7 ps, worst hold 24.8 ps at SS
    handoff: egr_top shift worst setup 693.0 ps, worst hold 24.8 ps at SS
    handoff: VDD pin on 95 M9 straps
    handoff: VSS pin on 95 M9 straps
    handoff: egr_top fast worst setup 179.9 ps, worst hold 5.4 ps
    handoff: egr_top slow worst setup 10.5 ps, worst hold 24.8 ps
    handoff: egr_top typical worst setup 119.3 ps, worst hold 10.9 ps

The top's Liberty sessions read the views' constraints (``constraints/egr_top_views.sdc``), not the functional
mode's; why their setup at SS reads 10.5 ps against the functional mode's 3.7 ps was not looked into. The contents of the abstracts and Liberty views were not checked
against a chip-level use; no log of the run holds an error.

Second run, on the top layout of ac03836
----------------------------------------

``make handoff`` on the partition rebuilt from an empty build folder, its revision B ECO and the top's layout of
ac03836 (2 minutes 16 seconds), after the twelfth top sign-off; the four folders were written afresh::

    handoff: egr_port func worst setup 15.7 ps, worst hold 38.7 ps at SS
    handoff: egr_top func worst setup 5.0 ps, worst hold 22.8 ps at SS
    handoff: egr_top shift worst setup 693.0 ps, worst hold 22.8 ps at SS
    handoff: egr_top fast worst setup 174.6 ps, worst hold 2.8 ps
    handoff: egr_top slow worst setup 10.1 ps, worst hold 22.8 ps
    handoff: egr_top typical worst setup 120.3 ps, worst hold 14.7 ps

The top's Liberty session at FF reads hold +2.8 ps on the views' constraints, against +4.5 ps in the sign-off's
functional mode; as in the first run, the difference between the views' constraints and the functional mode's was not
looked into.
