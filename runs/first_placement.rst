First placement of both levels
==============================

Both levels were placed from the synthesized netlists at 32 lanes, before ``LANES`` was
set, to try the floorplan and the scan stitching. Slack is at SS with ideal clocks.

Slice: die 184.8 x 221.9 um (1.2:1), 45.7% utilization at the floorplan and 48.0% after
placement, eight M6 bands of 9.25 um (74.0 um, one third of the height) off the macro
rows, eight chains of 2,347 and 2,348 flops. The trial global route had 650 tracks of
overflow on its first pass and none at the end; the tightest gcell is at 110%.

Top: die 870.5 x 244.1 um with channels of 10.8 to 11.9 um and a table column of
62.6 um, 90 bumps on one 50 um grid with VDD and VSS alternating, eight chains of about
450 flops.

Worst paths:

::

   slice  bist_run (in) ... u_rob.u_sector0.u_macro/wd_in[115]   slack -157.7
          the BIST select fans out to about 1,050 multiplexer inputs in front of the macros
   top    rst_core_n (in) ... u_slice2/axi_rready, axi2_rready (out)   slack -459.8
          the raw reset reaches an output through the slice's reset gating and the bypass mux

Both paths call for RTL changes: the BIST select must come from a register inside the
slice, and the handshake outputs must be flops whose next value carries the reset. The
outlines follow the cell count and shrink once the slice does. Nothing past placement was
run.
