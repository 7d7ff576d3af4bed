#!/usr/bin/env python3
# Writes a small netlist of the top whose chip select reaches the MISO pad's enable through a chain
# of 40 delay cells, far over 12 ns at the slow corner.
import sys

STAGES = 40
lines = ["module ballarat (spi_cs_n, spi_miso);", "  input spi_cs_n;", "  output spi_miso;",
         "  wire cs_core;", "  wire miso_core;"]
lines += [f"  wire delay_{i};" for i in range(STAGES + 1)]
lines.append("  sg13g2_IOPadIn u_pad_spi_cs_n (.pad(spi_cs_n), .p2c(cs_core));")
lines.append("  sg13g2_inv_1 u_enable (.A(cs_core), .Y(delay_0));")
for i in range(STAGES):
    lines.append(f"  sg13g2_dlygate4sd3_1 u_delay_{i} (.A(delay_{i}), .X(delay_{i + 1}));")
lines.append("  sg13g2_tielo u_tie (.L_LO(miso_core));")
lines.append(f"  sg13g2_IOPadTriOut16mA u_pad_spi_miso (.pad(spi_miso), .c2p(miso_core), .c2p_en(delay_{STAGES}));")
lines.append("endmodule")
with open(sys.argv[1], "w") as out:
    out.write("\n".join(lines) + "\n")
