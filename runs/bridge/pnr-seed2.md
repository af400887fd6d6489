### bridge image, seed 2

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
| $glbnet$core_clk | 62.50 | 73.62 | met |
| $glbnet$rgmii_rxc[0]$TRELLIS_IO_IN | 125.00 | 198.10 | met |
| $glbnet$rgmii_rxc[1]$TRELLIS_IO_IN | 125.00 | 202.31 | met |
| $glbnet$rgmii_rxc[2]$TRELLIS_IO_IN | 125.00 | 197.51 | met |
| $glbnet$rgmii_rxc[3]$TRELLIS_IO_IN | 125.00 | 202.80 | met |
| $glbnet$rgmii_rxc[4]$TRELLIS_IO_IN | 125.00 | 184.43 | met |
| $glbnet$rgmii_rxc[5]$TRELLIS_IO_IN | 125.00 | 203.29 | met |
| $glbnet$rgmii_rxc[6]$TRELLIS_IO_IN | 125.00 | 190.59 | met |
| $glbnet$rgmii_rxc[7]$TRELLIS_IO_IN | 125.00 | 200.04 | met |
| $glbnet$tx_clk | 125.00 | 225.94 | met |
| $glbnet$usb_clk$TRELLIS_IO_IN | 60.00 | 117.33 | met |

| Clock | Worst path logic (ns) | Routing (ns) | Routing share |
|---|---|---|---|
| core_clk | 3.37 | 10.21 | 75% |
| rgmii_rxc[0] | 1.87 | 3.18 | 63% |
| rgmii_rxc[1] | 1.83 | 3.11 | 63% |
| rgmii_rxc[2] | 1.29 | 3.77 | 75% |
| rgmii_rxc[3] | 1.90 | 3.03 | 61% |
| rgmii_rxc[4] | 1.33 | 4.09 | 75% |
| rgmii_rxc[5] | 1.87 | 3.05 | 62% |
| rgmii_rxc[6] | 1.83 | 3.41 | 65% |
| rgmii_rxc[7] | 1.90 | 3.10 | 62% |
| tx_clk | 1.08 | 3.34 | 76% |
| usb_clk | 2.54 | 5.98 | 70% |

| Cross-clock path (routed, not checked by nextpnr) | Max delay (ns) |
|---|---|
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[0]$TRELLIS_IO_IN | 1.64 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[1]$TRELLIS_IO_IN | 1.42 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[2]$TRELLIS_IO_IN | 1.90 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[3]$TRELLIS_IO_IN | 1.89 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[4]$TRELLIS_IO_IN | 1.94 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[5]$TRELLIS_IO_IN | 1.36 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[6]$TRELLIS_IO_IN | 1.93 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[7]$TRELLIS_IO_IN | 1.65 |
| posedge $glbnet$core_clk -> posedge $glbnet$tx_clk | 3.89 |
| posedge $glbnet$core_clk -> posedge $glbnet$usb_clk$TRELLIS_IO_IN | 3.38 |
| posedge $glbnet$rgmii_rxc[0]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.82 |
| posedge $glbnet$rgmii_rxc[1]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.31 |
| posedge $glbnet$rgmii_rxc[2]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.29 |
| posedge $glbnet$rgmii_rxc[3]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.09 |
| posedge $glbnet$rgmii_rxc[4]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.31 |
| posedge $glbnet$rgmii_rxc[5]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.13 |
| posedge $glbnet$rgmii_rxc[6]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.09 |
| posedge $glbnet$rgmii_rxc[7]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.30 |
| posedge $glbnet$tx_clk -> posedge $glbnet$core_clk | 3.64 |
| posedge $glbnet$usb_clk$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 2.93 |

Hold: nextpnr's hold analysis reported no violation within any clock or between related clocks.


0 failed
