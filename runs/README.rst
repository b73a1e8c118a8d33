============
Runs
============

Each layout run that decided something has a record beside this file. The
table below lists every such run of both levels. Setup and hold are at the
slow and fast corners as each record states, in ps. Overflow is the global
route overflow, or the global placement overflow where the run stopped
earlier. Area is the standard-cell area in um2, without fill.

=========================  =========  ========  ======  =======  ====  ========  ===  ======  ==================
Record                     Commit     Stage     WNS     TNS      Hold  Overflow  DRC  Area    Note
=========================  =========  ========  ======  =======  ====  ========  ===  ======  ==================
fmc_slice_place_1          6640e2d    place     -21.9   -37.7    --    0.100     --   3049    54.0% utilization
fmc_top_place_1            a722dfa    place     -146.3  -679.1   10.7  0.099     --   3020    rough slice view
=========================  =========  ========  ======  =======  ====  ========  ===  ======  ==================
