Run 06: first detailed routing
==============================

The placed design of run 05's flow was taken through the clock trees, global routing and detailed
routing for the first time. Routing finished with 1,844 violations, nearly all of them spacing
faults at the pin edges of the reorder buffer's 16 register files, 300 to 500 at each macro.

The register files' pins lie on M4 at the macro's west edge, and the router reaches them from M5.
With the pin edge at an arbitrary offset from the M5 tracks, the access points sit between tracks
and the wires that reach them break the end-of-line spacing. A wider halo around the macros (2.16
um) left the count unchanged, so the channel was not the cause.

The floorplan now moves each register file east by whole sites until its pin edge lies on an M5
track (R0) or 0.032 um east of one (MY). With that rule no violation was left at these macros, and
the run that followed is run 07. The rule is in the floorplan script (commit b75c4a8).

Not checked in this run: timing after routing, the GDS and sign-off.
