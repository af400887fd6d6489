### bridge image, seed 3

| Resource | Used | Available |
|---|---|---|
| TRELLIS_COMB | 64643 | 83640 |
| TRELLIS_FF | 30606 | 83640 |
| TRELLIS_RAMW | 460 | 10455 |
| DP16KD | 128 | 208 |
| DCCA | 12 | 56 |
| EHXPLLL | 1 | 4 |
| TRELLIS_IO | 122 | 365 |
| IOLOGIC | 88 | 224 |
| MULT18X18D | 0 | 156 |

| Clock | Constraint (MHz) | Achieved (MHz) | Result |
|---|---|---|---|
| $glbnet$core_clk | 62.50 | 66.31 | met |
| $glbnet$rgmii_rxc[0]$TRELLIS_IO_IN | 125.00 | 165.13 | met |
| $glbnet$rgmii_rxc[1]$TRELLIS_IO_IN | 125.00 | 165.13 | met |
| $glbnet$rgmii_rxc[2]$TRELLIS_IO_IN | 125.00 | 172.41 | met |
| $glbnet$rgmii_rxc[3]$TRELLIS_IO_IN | 125.00 | 159.29 | met |
| $glbnet$rgmii_rxc[4]$TRELLIS_IO_IN | 125.00 | 168.61 | met |
| $glbnet$rgmii_rxc[5]$TRELLIS_IO_IN | 125.00 | 173.34 | met |
| $glbnet$rgmii_rxc[6]$TRELLIS_IO_IN | 125.00 | 184.74 | met |
| $glbnet$rgmii_rxc[7]$TRELLIS_IO_IN | 125.00 | 181.69 | met |
| $glbnet$tx_clk | 125.00 | 159.08 | met |
| $glbnet$usb_clk$TRELLIS_IO_IN | 60.00 | 184.43 | met |

| Cross-clock path (routed, not checked by nextpnr) | Max delay (ns) |
|---|---|
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[0]$TRELLIS_IO_IN | 1.92 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[1]$TRELLIS_IO_IN | 1.50 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[2]$TRELLIS_IO_IN | 2.23 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[3]$TRELLIS_IO_IN | 1.36 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[4]$TRELLIS_IO_IN | 1.38 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[5]$TRELLIS_IO_IN | 1.36 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[6]$TRELLIS_IO_IN | 2.27 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[7]$TRELLIS_IO_IN | 2.49 |
| posedge $glbnet$core_clk -> posedge $glbnet$tx_clk | 4.80 |
| posedge $glbnet$core_clk -> posedge $glbnet$usb_clk$TRELLIS_IO_IN | 2.74 |
| posedge $glbnet$rgmii_rxc[0]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.09 |
| posedge $glbnet$rgmii_rxc[1]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.52 |
| posedge $glbnet$rgmii_rxc[2]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.57 |
| posedge $glbnet$rgmii_rxc[3]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.73 |
| posedge $glbnet$rgmii_rxc[4]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.17 |
| posedge $glbnet$rgmii_rxc[5]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.17 |
| posedge $glbnet$rgmii_rxc[6]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.17 |
| posedge $glbnet$rgmii_rxc[7]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.37 |
| posedge $glbnet$tx_clk -> posedge $glbnet$core_clk | 3.64 |
| posedge $glbnet$usb_clk$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.94 |

Hold: nextpnr's hold analysis reported no violation within any clock or between related clocks.


0 failed
