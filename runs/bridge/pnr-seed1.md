### bridge image, seed 1

| Resource | Used | Available |
|---|---|---|
| TRELLIS_COMB | 64967 | 83640 |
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
| $glbnet$core_clk | 62.50 | 63.44 | met |
| $glbnet$rgmii_rxc[0]$TRELLIS_IO_IN | 125.00 | 163.24 | met |
| $glbnet$rgmii_rxc[1]$TRELLIS_IO_IN | 125.00 | 172.77 | met |
| $glbnet$rgmii_rxc[2]$TRELLIS_IO_IN | 125.00 | 172.95 | met |
| $glbnet$rgmii_rxc[3]$TRELLIS_IO_IN | 125.00 | 182.48 | met |
| $glbnet$rgmii_rxc[4]$TRELLIS_IO_IN | 125.00 | 166.36 | met |
| $glbnet$rgmii_rxc[5]$TRELLIS_IO_IN | 125.00 | 186.95 | met |
| $glbnet$rgmii_rxc[6]$TRELLIS_IO_IN | 125.00 | 180.47 | met |
| $glbnet$rgmii_rxc[7]$TRELLIS_IO_IN | 125.00 | 171.41 | met |
| $glbnet$tx_clk | 125.00 | 166.25 | met |
| $glbnet$usb_clk$TRELLIS_IO_IN | 60.00 | 174.09 | met |

| Cross-clock path (routed, not checked by nextpnr) | Max delay (ns) |
|---|---|
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[0]$TRELLIS_IO_IN | 1.82 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[1]$TRELLIS_IO_IN | 1.84 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[2]$TRELLIS_IO_IN | 1.61 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[3]$TRELLIS_IO_IN | 1.37 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[4]$TRELLIS_IO_IN | 1.36 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[5]$TRELLIS_IO_IN | 2.18 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[6]$TRELLIS_IO_IN | 2.87 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[7]$TRELLIS_IO_IN | 1.60 |
| posedge $glbnet$core_clk -> posedge $glbnet$tx_clk | 5.06 |
| posedge $glbnet$core_clk -> posedge $glbnet$usb_clk$TRELLIS_IO_IN | 3.04 |
| posedge $glbnet$rgmii_rxc[0]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.52 |
| posedge $glbnet$rgmii_rxc[1]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.50 |
| posedge $glbnet$rgmii_rxc[2]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.51 |
| posedge $glbnet$rgmii_rxc[3]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.11 |
| posedge $glbnet$rgmii_rxc[4]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.31 |
| posedge $glbnet$rgmii_rxc[5]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.36 |
| posedge $glbnet$rgmii_rxc[6]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.29 |
| posedge $glbnet$rgmii_rxc[7]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.30 |
| posedge $glbnet$tx_clk -> posedge $glbnet$core_clk | 3.57 |
| posedge $glbnet$usb_clk$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 2.14 |

Hold: nextpnr's hold analysis reported no violation within any clock or between related clocks.


0 failed
