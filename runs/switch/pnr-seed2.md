### switch image, seed 2

| Resource | Used | Available |
|---|---|---|
| TRELLIS_COMB | 67499 | 83640 |
| TRELLIS_FF | 34210 | 83640 |
| TRELLIS_RAMW | 312 | 10455 |
| DP16KD | 184 | 208 |
| DCCA | 12 | 56 |
| EHXPLLL | 1 | 4 |
| TRELLIS_IO | 122 | 365 |
| IOLOGIC | 88 | 224 |
| MULT18X18D | 0 | 156 |

| Clock | Constraint (MHz) | Achieved (MHz) | Result |
|---|---|---|---|
| $glbnet$core_clk | 62.50 | 56.93 | MISSED |
| $glbnet$rgmii_rxc[0]$TRELLIS_IO_IN | 125.00 | 169.61 | met |
| $glbnet$rgmii_rxc[1]$TRELLIS_IO_IN | 125.00 | 203.33 | met |
| $glbnet$rgmii_rxc[2]$TRELLIS_IO_IN | 125.00 | 175.78 | met |
| $glbnet$rgmii_rxc[3]$TRELLIS_IO_IN | 125.00 | 191.06 | met |
| $glbnet$rgmii_rxc[4]$TRELLIS_IO_IN | 125.00 | 195.20 | met |
| $glbnet$rgmii_rxc[5]$TRELLIS_IO_IN | 125.00 | 193.09 | met |
| $glbnet$rgmii_rxc[6]$TRELLIS_IO_IN | 125.00 | 188.01 | met |
| $glbnet$rgmii_rxc[7]$TRELLIS_IO_IN | 125.00 | 184.37 | met |
| $glbnet$tx_clk | 125.00 | 167.31 | met |
| $glbnet$usb_clk$TRELLIS_IO_IN | 60.00 | 134.39 | met |

| Clock | Worst path logic (ns) | Routing (ns) | Routing share |
|---|---|---|---|
| core_clk | 7.89 | 9.67 | 55% |
| rgmii_rxc[0] | 1.90 | 4.00 | 68% |
| rgmii_rxc[1] | 1.87 | 3.05 | 62% |
| rgmii_rxc[2] | 1.50 | 4.19 | 74% |
| rgmii_rxc[3] | 1.87 | 3.36 | 64% |
| rgmii_rxc[4] | 1.83 | 3.29 | 64% |
| rgmii_rxc[5] | 1.83 | 3.35 | 65% |
| rgmii_rxc[6] | 1.90 | 3.42 | 64% |
| rgmii_rxc[7] | 1.87 | 3.55 | 65% |
| tx_clk | 0.46 | 5.52 | 92% |
| usb_clk | 2.33 | 5.11 | 69% |

| Cross-clock path (routed, not checked by nextpnr) | Max delay (ns) |
|---|---|
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[0]$TRELLIS_IO_IN | 1.96 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[1]$TRELLIS_IO_IN | 1.34 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[2]$TRELLIS_IO_IN | 3.34 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[3]$TRELLIS_IO_IN | 3.41 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[4]$TRELLIS_IO_IN | 2.19 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[5]$TRELLIS_IO_IN | 1.65 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[6]$TRELLIS_IO_IN | 1.59 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[7]$TRELLIS_IO_IN | 4.58 |
| posedge $glbnet$core_clk -> posedge $glbnet$tx_clk | 4.35 |
| posedge $glbnet$core_clk -> posedge $glbnet$usb_clk$TRELLIS_IO_IN | 3.55 |
| posedge $glbnet$rgmii_rxc[0]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.66 |
| posedge $glbnet$rgmii_rxc[1]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.13 |
| posedge $glbnet$rgmii_rxc[2]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.58 |
| posedge $glbnet$rgmii_rxc[3]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.13 |
| posedge $glbnet$rgmii_rxc[4]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.29 |
| posedge $glbnet$rgmii_rxc[5]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.41 |
| posedge $glbnet$rgmii_rxc[6]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.31 |
| posedge $glbnet$rgmii_rxc[7]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.09 |
| posedge $glbnet$tx_clk -> posedge $glbnet$core_clk | 3.59 |
| posedge $glbnet$usb_clk$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 3.65 |

Hold: nextpnr's hold analysis reported no violation within any clock or between related clocks.

- FAIL: $glbnet$core_clk at 56.93 MHz misses 62.5 MHz

1 failed
