### bridge image, seed 2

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
| $glbnet$core_clk | 62.50 | 64.60 | met |
| $glbnet$rgmii_rxc[0]$TRELLIS_IO_IN | 125.00 | 147.71 | met |
| $glbnet$rgmii_rxc[1]$TRELLIS_IO_IN | 125.00 | 175.38 | met |
| $glbnet$rgmii_rxc[2]$TRELLIS_IO_IN | 125.00 | 172.53 | met |
| $glbnet$rgmii_rxc[3]$TRELLIS_IO_IN | 125.00 | 185.12 | met |
| $glbnet$rgmii_rxc[4]$TRELLIS_IO_IN | 125.00 | 176.52 | met |
| $glbnet$rgmii_rxc[5]$TRELLIS_IO_IN | 125.00 | 169.35 | met |
| $glbnet$rgmii_rxc[6]$TRELLIS_IO_IN | 125.00 | 166.89 | met |
| $glbnet$rgmii_rxc[7]$TRELLIS_IO_IN | 125.00 | 160.98 | met |
| $glbnet$tx_clk | 125.00 | 167.67 | met |
| $glbnet$usb_clk$TRELLIS_IO_IN | 60.00 | 178.00 | met |

| Cross-clock path (routed, not checked by nextpnr) | Max delay (ns) |
|---|---|
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[0]$TRELLIS_IO_IN | 1.97 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[1]$TRELLIS_IO_IN | 1.41 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[2]$TRELLIS_IO_IN | 1.56 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[3]$TRELLIS_IO_IN | 1.95 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[4]$TRELLIS_IO_IN | 1.98 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[5]$TRELLIS_IO_IN | 1.95 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[6]$TRELLIS_IO_IN | 2.62 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[7]$TRELLIS_IO_IN | 3.59 |
| posedge $glbnet$core_clk -> posedge $glbnet$tx_clk | 4.91 |
| posedge $glbnet$core_clk -> posedge $glbnet$usb_clk$TRELLIS_IO_IN | 3.66 |
| posedge $glbnet$rgmii_rxc[0]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.46 |
| posedge $glbnet$rgmii_rxc[1]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.17 |
| posedge $glbnet$rgmii_rxc[2]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 2.00 |
| posedge $glbnet$rgmii_rxc[3]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.37 |
| posedge $glbnet$rgmii_rxc[4]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 2.01 |
| posedge $glbnet$rgmii_rxc[5]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.17 |
| posedge $glbnet$rgmii_rxc[6]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 2.13 |
| posedge $glbnet$rgmii_rxc[7]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.77 |
| posedge $glbnet$tx_clk -> posedge $glbnet$core_clk | 3.61 |
| posedge $glbnet$usb_clk$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 2.38 |

Hold: nextpnr's hold analysis reported no violation within any clock or between related clocks.


0 failed
