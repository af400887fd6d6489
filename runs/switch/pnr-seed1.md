### switch image, seed 1

| Resource | Used | Available |
|---|---|---|
| TRELLIS_COMB | 66875 | 83640 |
| TRELLIS_FF | 33797 | 83640 |
| TRELLIS_RAMW | 316 | 10455 |
| DP16KD | 184 | 208 |
| DCCA | 12 | 56 |
| EHXPLLL | 1 | 4 |
| TRELLIS_IO | 122 | 365 |
| IOLOGIC | 88 | 224 |
| MULT18X18D | 0 | 156 |

| Clock | Constraint (MHz) | Achieved (MHz) | Result |
|---|---|---|---|
| $glbnet$core_clk | 62.50 | 49.27 | MISSED |
| $glbnet$rgmii_rxc[0]$TRELLIS_IO_IN | 125.00 | 167.73 | met |
| $glbnet$rgmii_rxc[1]$TRELLIS_IO_IN | 125.00 | 179.76 | met |
| $glbnet$rgmii_rxc[2]$TRELLIS_IO_IN | 125.00 | 203.42 | met |
| $glbnet$rgmii_rxc[3]$TRELLIS_IO_IN | 125.00 | 202.88 | met |
| $glbnet$rgmii_rxc[4]$TRELLIS_IO_IN | 125.00 | 179.28 | met |
| $glbnet$rgmii_rxc[5]$TRELLIS_IO_IN | 125.00 | 194.97 | met |
| $glbnet$rgmii_rxc[6]$TRELLIS_IO_IN | 125.00 | 183.62 | met |
| $glbnet$rgmii_rxc[7]$TRELLIS_IO_IN | 125.00 | 189.04 | met |
| $glbnet$tx_clk | 125.00 | 176.87 | met |
| $glbnet$usb_clk$TRELLIS_IO_IN | 60.00 | 199.80 | met |

| Clock | Worst path logic (ns) | Routing (ns) | Routing share |
|---|---|---|---|
| core_clk | 7.75 | 12.55 | 62% |
| rgmii_rxc[0] | 1.90 | 4.07 | 68% |
| rgmii_rxc[1] | 1.83 | 3.73 | 67% |
| rgmii_rxc[2] | 1.90 | 3.02 | 61% |
| rgmii_rxc[3] | 1.90 | 3.03 | 61% |
| rgmii_rxc[4] | 1.54 | 4.04 | 72% |
| rgmii_rxc[5] | 1.54 | 3.59 | 70% |
| rgmii_rxc[6] | 1.90 | 3.55 | 65% |
| rgmii_rxc[7] | 1.29 | 4.00 | 76% |
| tx_clk | 0.46 | 5.19 | 92% |
| usb_clk | 2.04 | 2.97 | 59% |

| Cross-clock path (routed, not checked by nextpnr) | Max delay (ns) |
|---|---|
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[0]$TRELLIS_IO_IN | 2.53 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[1]$TRELLIS_IO_IN | 1.61 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[2]$TRELLIS_IO_IN | 1.56 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[3]$TRELLIS_IO_IN | 1.65 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[4]$TRELLIS_IO_IN | 1.54 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[5]$TRELLIS_IO_IN | 1.36 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[6]$TRELLIS_IO_IN | 1.41 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[7]$TRELLIS_IO_IN | 2.22 |
| posedge $glbnet$core_clk -> posedge $glbnet$tx_clk | 3.95 |
| posedge $glbnet$core_clk -> posedge $glbnet$usb_clk$TRELLIS_IO_IN | 3.20 |
| posedge $glbnet$rgmii_rxc[0]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.61 |
| posedge $glbnet$rgmii_rxc[1]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.13 |
| posedge $glbnet$rgmii_rxc[2]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.30 |
| posedge $glbnet$rgmii_rxc[3]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.09 |
| posedge $glbnet$rgmii_rxc[4]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.67 |
| posedge $glbnet$rgmii_rxc[5]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.17 |
| posedge $glbnet$rgmii_rxc[6]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.17 |
| posedge $glbnet$rgmii_rxc[7]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.13 |
| posedge $glbnet$tx_clk -> posedge $glbnet$core_clk | 3.87 |
| posedge $glbnet$usb_clk$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 2.29 |

Hold: nextpnr's hold analysis reported no violation within any clock or between related clocks.

- FAIL: $glbnet$core_clk at 49.27 MHz misses 62.5 MHz

1 failed
