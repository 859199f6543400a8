# Hold buffers by source

`hold_sources.tcl` reads one engine database and counts its hold buffers by
the driver in front of each chain (a top port by name, a register, an SRAM,
other logic, or a macro's output pin), as chains and as buffers. It was run
on the eighth and ninth passes' databases after the tree, after global
route and at the end (the engine cell census record, "Ninth pass").

It was not run on a database without hold buffers or with a broken chain,
so it has not been seen to fail.
