### switch image, seed 3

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
| $glbnet$core_clk | 62.50 | 50.21 | MISSED |
| $glbnet$rgmii_rxc[0]$TRELLIS_IO_IN | 125.00 | 190.88 | met |
| $glbnet$rgmii_rxc[1]$TRELLIS_IO_IN | 125.00 | 196.46 | met |
| $glbnet$rgmii_rxc[2]$TRELLIS_IO_IN | 125.00 | 194.36 | met |
| $glbnet$rgmii_rxc[3]$TRELLIS_IO_IN | 125.00 | 192.64 | met |
| $glbnet$rgmii_rxc[4]$TRELLIS_IO_IN | 125.00 | 191.79 | met |
| $glbnet$rgmii_rxc[5]$TRELLIS_IO_IN | 125.00 | 185.74 | met |
| $glbnet$rgmii_rxc[6]$TRELLIS_IO_IN | 125.00 | 196.73 | met |
| $glbnet$rgmii_rxc[7]$TRELLIS_IO_IN | 125.00 | 191.31 | met |
| $glbnet$tx_clk | 125.00 | 189.21 | met |
| $glbnet$usb_clk$TRELLIS_IO_IN | 60.00 | 173.31 | met |

| Clock | Worst path logic (ns) | Routing (ns) | Routing share |
|---|---|---|---|
| core_clk | 7.75 | 12.17 | 61% |
| rgmii_rxc[0] | 1.50 | 3.74 | 71% |
| rgmii_rxc[1] | 1.90 | 3.19 | 63% |
| rgmii_rxc[2] | 1.83 | 3.31 | 64% |
| rgmii_rxc[3] | 1.90 | 3.29 | 63% |
| rgmii_rxc[4] | 1.83 | 3.38 | 65% |
| rgmii_rxc[5] | 1.90 | 3.49 | 65% |
| rgmii_rxc[6] | 1.90 | 3.19 | 63% |
| rgmii_rxc[7] | 1.87 | 3.36 | 64% |
| tx_clk | 0.46 | 4.82 | 91% |
| usb_clk | 1.92 | 3.85 | 67% |

| Cross-clock path (routed, not checked by nextpnr) | Max delay (ns) |
|---|---|
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[0]$TRELLIS_IO_IN | 1.33 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[1]$TRELLIS_IO_IN | 1.63 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[2]$TRELLIS_IO_IN | 1.39 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[3]$TRELLIS_IO_IN | 1.66 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[4]$TRELLIS_IO_IN | 1.56 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[5]$TRELLIS_IO_IN | 1.35 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[6]$TRELLIS_IO_IN | 1.65 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[7]$TRELLIS_IO_IN | 1.96 |
| posedge $glbnet$core_clk -> posedge $glbnet$tx_clk | 4.52 |
| posedge $glbnet$core_clk -> posedge $glbnet$usb_clk$TRELLIS_IO_IN | 3.79 |
| posedge $glbnet$rgmii_rxc[0]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.33 |
| posedge $glbnet$rgmii_rxc[1]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.61 |
| posedge $glbnet$rgmii_rxc[2]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.35 |
| posedge $glbnet$rgmii_rxc[3]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.31 |
| posedge $glbnet$rgmii_rxc[4]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.35 |
| posedge $glbnet$rgmii_rxc[5]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.10 |
| posedge $glbnet$rgmii_rxc[6]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.34 |
| posedge $glbnet$rgmii_rxc[7]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.35 |
| posedge $glbnet$tx_clk -> posedge $glbnet$core_clk | 3.87 |
| posedge $glbnet$usb_clk$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 2.26 |

Hold: nextpnr's hold analysis reported no violation within any clock or between related clocks.

- FAIL: $glbnet$core_clk at 50.21 MHz misses 62.5 MHz

1 failed
