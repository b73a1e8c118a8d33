# ==========================================================================
# reader_late.sed : export queue read data taken a cycle late
# ==========================================================================
s/^\(  logic                     ram_enable;\)$/\1\n  logic                     read_late;/
s/^\( *\)read_pending <= 1'b0;$/\1read_late    <= 1'b0;\n\1read_pending <= 1'b0;/
s/^\( *\)read_pending <= ram_enable & ~ram_write;$/\1read_late    <= ram_enable \& ~ram_write;\n\1read_pending <= read_late;/
