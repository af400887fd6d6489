### bridge image, seed 3

| Resource | Used | Available |
|---|---|---|
| TRELLIS_COMB | 53213 | 83640 |
| TRELLIS_FF | 27479 | 83640 |
| TRELLIS_RAMW | 312 | 10455 |
| DP16KD | 136 | 208 |
| DCCA | 12 | 56 |
| EHXPLLL | 1 | 4 |
| TRELLIS_IO | 122 | 365 |
| IOLOGIC | 88 | 224 |
| MULT18X18D | 0 | 156 |

| Clock | Constraint (MHz) | Achieved (MHz) | Result |
|---|---|---|---|
| $glbnet$core_clk | 62.50 | 77.05 | met |
| $glbnet$rgmii_rxc[0]$TRELLIS_IO_IN | 125.00 | 198.06 | met |
| $glbnet$rgmii_rxc[1]$TRELLIS_IO_IN | 125.00 | 204.37 | met |
| $glbnet$rgmii_rxc[2]$TRELLIS_IO_IN | 125.00 | 207.17 | met |
| $glbnet$rgmii_rxc[3]$TRELLIS_IO_IN | 125.00 | 198.33 | met |
| $glbnet$rgmii_rxc[4]$TRELLIS_IO_IN | 125.00 | 193.16 | met |
| $glbnet$rgmii_rxc[5]$TRELLIS_IO_IN | 125.00 | 205.97 | met |
| $glbnet$rgmii_rxc[6]$TRELLIS_IO_IN | 125.00 | 194.74 | met |
| $glbnet$rgmii_rxc[7]$TRELLIS_IO_IN | 125.00 | 196.66 | met |
| $glbnet$tx_clk | 125.00 | 171.06 | met |
| $glbnet$usb_clk$TRELLIS_IO_IN | 60.00 | 122.59 | met |

| Clock | Worst path logic (ns) | Routing (ns) | Routing share |
|---|---|---|---|
| core_clk | 3.50 | 9.48 | 73% |
| rgmii_rxc[0] | 1.90 | 3.15 | 62% |
| rgmii_rxc[1] | 1.50 | 3.39 | 69% |
| rgmii_rxc[2] | 1.90 | 2.93 | 61% |
| rgmii_rxc[3] | 1.33 | 3.71 | 74% |
| rgmii_rxc[4] | 1.83 | 3.34 | 65% |
| rgmii_rxc[5] | 1.90 | 2.96 | 61% |
| rgmii_rxc[6] | 1.90 | 3.24 | 63% |
| rgmii_rxc[7] | 1.90 | 3.19 | 63% |
| tx_clk | 0.46 | 5.39 | 92% |
| usb_clk | 2.54 | 5.62 | 69% |

| Cross-clock path (routed, not checked by nextpnr) | Max delay (ns) |
|---|---|
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[0]$TRELLIS_IO_IN | 1.96 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[1]$TRELLIS_IO_IN | 1.33 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[2]$TRELLIS_IO_IN | 1.58 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[3]$TRELLIS_IO_IN | 1.33 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[4]$TRELLIS_IO_IN | 1.87 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[5]$TRELLIS_IO_IN | 1.35 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[6]$TRELLIS_IO_IN | 1.58 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[7]$TRELLIS_IO_IN | 1.35 |
| posedge $glbnet$core_clk -> posedge $glbnet$tx_clk | 4.01 |
| posedge $glbnet$core_clk -> posedge $glbnet$usb_clk$TRELLIS_IO_IN | 3.68 |
| posedge $glbnet$rgmii_rxc[0]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.31 |
| posedge $glbnet$rgmii_rxc[1]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.09 |
| posedge $glbnet$rgmii_rxc[2]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.06 |
| posedge $glbnet$rgmii_rxc[3]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.13 |
| posedge $glbnet$rgmii_rxc[4]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.12 |
| posedge $glbnet$rgmii_rxc[5]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.17 |
| posedge $glbnet$rgmii_rxc[6]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.29 |
| posedge $glbnet$rgmii_rxc[7]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.11 |
| posedge $glbnet$tx_clk -> posedge $glbnet$core_clk | 3.72 |
| posedge $glbnet$usb_clk$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 3.19 |

Hold: nextpnr's hold analysis reported no violation within any clock or between related clocks.


0 failed
