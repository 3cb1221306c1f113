Run run22: the ECO on run21's detailed route, without buffer removal
===================================================================

Run22 carries run21 on from its detailed route. Its RTL is run21's, with both mends of a page
that waits for the copier (5f5e617 and 196def3). Its flow is commit 471f8d6, which differs
from run21's only in the ECO file (``eco.tcl``):

- The ECO's setup repair runs without buffer removal (``-skip_buffer_removal``), since run21's
  round 1 stopped in that repair on GRT-0703.
- ``eco_stage_minutes`` is 50 instead of 100, so a round that had to route the whole block
  again is the last one and the sign-off can follow within a working session.

The build folder is a copy of run21's up to its detailed route (``14_droute.odb``) in a clean
clone of 471f8d6. The global route stage hashes the ECO file too, since its repair uses
procedures of that file, so make would have run the global route again. Neither change
touches those procedures, so the copied global route database was given a newer date than its
new stamp and kept; from ``15_eco`` on, the stages ran under ``make final THREADS=12`` and
``make gds THREADS=12``. A clean ``make final`` of 471f8d6 would run the global and detailed
route again, and as run20 and run21 show, those do not repeat exactly.

@STAGES@

Trial eco-split
---------------

Before 471f8d6 the ECO was run once on the same copy with commit 3113433, which left buffer
removal on and sent each split buffer whose halfway point lay on an SRAM (or its halo) or off
the rows to its driver's place. Of round 1's 151 split buffers, 43 went to their driver, and
the setup repair stopped on the same GRT-0703 in its first pass. 471f8d6 takes that change
back: beside a driver that the drivers step had already made ``BUFx12f``, a ``BUFx6f`` adds
delay without lowering the long wire's slew, and the legaliser moves a buffer off an SRAM by
itself.

@ECO@

Sign-off
--------

@SIGNOFF@
