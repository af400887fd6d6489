### bridge image, seed 1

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
| $glbnet$core_clk | 62.50 | 76.98 | met |
| $glbnet$rgmii_rxc[0]$TRELLIS_IO_IN | 125.00 | 209.91 | met |
| $glbnet$rgmii_rxc[1]$TRELLIS_IO_IN | 125.00 | 207.73 | met |
| $glbnet$rgmii_rxc[2]$TRELLIS_IO_IN | 125.00 | 207.30 | met |
| $glbnet$rgmii_rxc[3]$TRELLIS_IO_IN | 125.00 | 196.58 | met |
| $glbnet$rgmii_rxc[4]$TRELLIS_IO_IN | 125.00 | 197.67 | met |
| $glbnet$rgmii_rxc[5]$TRELLIS_IO_IN | 125.00 | 188.93 | met |
| $glbnet$rgmii_rxc[6]$TRELLIS_IO_IN | 125.00 | 209.95 | met |
| $glbnet$rgmii_rxc[7]$TRELLIS_IO_IN | 125.00 | 188.61 | met |
| $glbnet$tx_clk | 125.00 | 221.09 | met |
| $glbnet$usb_clk$TRELLIS_IO_IN | 60.00 | 116.89 | met |

| Clock | Worst path logic (ns) | Routing (ns) | Routing share |
|---|---|---|---|
| core_clk | 3.38 | 9.61 | 74% |
| rgmii_rxc[0] | 1.87 | 2.89 | 61% |
| rgmii_rxc[1] | 1.87 | 2.94 | 61% |
| rgmii_rxc[2] | 1.33 | 3.49 | 72% |
| rgmii_rxc[3] | 1.87 | 3.22 | 63% |
| rgmii_rxc[4] | 1.29 | 3.77 | 75% |
| rgmii_rxc[5] | 1.83 | 3.46 | 65% |
| rgmii_rxc[6] | 1.90 | 2.87 | 60% |
| rgmii_rxc[7] | 1.90 | 3.40 | 64% |
| tx_clk | 1.08 | 3.44 | 76% |
| usb_clk | 2.54 | 6.01 | 70% |

| Cross-clock path (routed, not checked by nextpnr) | Max delay (ns) |
|---|---|
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[0]$TRELLIS_IO_IN | 1.37 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[1]$TRELLIS_IO_IN | 1.33 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[2]$TRELLIS_IO_IN | 1.36 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[3]$TRELLIS_IO_IN | 1.34 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[4]$TRELLIS_IO_IN | 1.33 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[5]$TRELLIS_IO_IN | 1.35 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[6]$TRELLIS_IO_IN | 2.15 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[7]$TRELLIS_IO_IN | 1.41 |
| posedge $glbnet$core_clk -> posedge $glbnet$tx_clk | 3.80 |
| posedge $glbnet$core_clk -> posedge $glbnet$usb_clk$TRELLIS_IO_IN | 3.62 |
| posedge $glbnet$rgmii_rxc[0]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.09 |
| posedge $glbnet$rgmii_rxc[1]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.25 |
| posedge $glbnet$rgmii_rxc[2]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.29 |
| posedge $glbnet$rgmii_rxc[3]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.06 |
| posedge $glbnet$rgmii_rxc[4]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.12 |
| posedge $glbnet$rgmii_rxc[5]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.09 |
| posedge $glbnet$rgmii_rxc[6]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.07 |
| posedge $glbnet$rgmii_rxc[7]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.12 |
| posedge $glbnet$tx_clk -> posedge $glbnet$core_clk | 3.79 |
| posedge $glbnet$usb_clk$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 3.25 |

Hold: nextpnr's hold analysis reported no violation within any clock or between related clocks.


0 failed
