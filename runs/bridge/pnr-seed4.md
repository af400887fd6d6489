### bridge image, seed 4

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
| $glbnet$core_clk | 62.50 | 66.00 | met |
| $glbnet$rgmii_rxc[0]$TRELLIS_IO_IN | 125.00 | 162.13 | met |
| $glbnet$rgmii_rxc[1]$TRELLIS_IO_IN | 125.00 | 189.50 | met |
| $glbnet$rgmii_rxc[2]$TRELLIS_IO_IN | 125.00 | 159.41 | met |
| $glbnet$rgmii_rxc[3]$TRELLIS_IO_IN | 125.00 | 145.56 | met |
| $glbnet$rgmii_rxc[4]$TRELLIS_IO_IN | 125.00 | 171.26 | met |
| $glbnet$rgmii_rxc[5]$TRELLIS_IO_IN | 125.00 | 161.39 | met |
| $glbnet$rgmii_rxc[6]$TRELLIS_IO_IN | 125.00 | 161.81 | met |
| $glbnet$rgmii_rxc[7]$TRELLIS_IO_IN | 125.00 | 165.45 | met |
| $glbnet$tx_clk | 125.00 | 185.32 | met |
| $glbnet$usb_clk$TRELLIS_IO_IN | 60.00 | 208.46 | met |

| Cross-clock path (routed, not checked by nextpnr) | Max delay (ns) |
|---|---|
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[0]$TRELLIS_IO_IN | 2.00 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[1]$TRELLIS_IO_IN | 1.59 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[2]$TRELLIS_IO_IN | 1.34 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[3]$TRELLIS_IO_IN | 2.48 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[4]$TRELLIS_IO_IN | 2.15 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[5]$TRELLIS_IO_IN | 1.57 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[6]$TRELLIS_IO_IN | 2.44 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[7]$TRELLIS_IO_IN | 3.08 |
| posedge $glbnet$core_clk -> posedge $glbnet$tx_clk | 4.86 |
| posedge $glbnet$core_clk -> posedge $glbnet$usb_clk$TRELLIS_IO_IN | 3.11 |
| posedge $glbnet$rgmii_rxc[0]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.29 |
| posedge $glbnet$rgmii_rxc[1]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.09 |
| posedge $glbnet$rgmii_rxc[2]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.41 |
| posedge $glbnet$rgmii_rxc[3]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.51 |
| posedge $glbnet$rgmii_rxc[4]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.35 |
| posedge $glbnet$rgmii_rxc[5]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.17 |
| posedge $glbnet$rgmii_rxc[6]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.07 |
| posedge $glbnet$rgmii_rxc[7]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.76 |
| posedge $glbnet$tx_clk -> posedge $glbnet$core_clk | 4.37 |
| posedge $glbnet$usb_clk$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.93 |

Hold: nextpnr's hold analysis reported no violation within any clock or between related clocks.


0 failed
