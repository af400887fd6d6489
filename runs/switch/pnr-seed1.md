### switch image, seed 1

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
| $glbnet$core_clk | 62.50 | 53.65 | MISSED |
| $glbnet$rgmii_rxc[0]$TRELLIS_IO_IN | 125.00 | 182.95 | met |
| $glbnet$rgmii_rxc[1]$TRELLIS_IO_IN | 125.00 | 188.82 | met |
| $glbnet$rgmii_rxc[2]$TRELLIS_IO_IN | 125.00 | 160.41 | met |
| $glbnet$rgmii_rxc[3]$TRELLIS_IO_IN | 125.00 | 198.73 | met |
| $glbnet$rgmii_rxc[4]$TRELLIS_IO_IN | 125.00 | 195.24 | met |
| $glbnet$rgmii_rxc[5]$TRELLIS_IO_IN | 125.00 | 193.09 | met |
| $glbnet$rgmii_rxc[6]$TRELLIS_IO_IN | 125.00 | 203.42 | met |
| $glbnet$rgmii_rxc[7]$TRELLIS_IO_IN | 125.00 | 183.25 | met |
| $glbnet$tx_clk | 125.00 | 185.22 | met |
| $glbnet$usb_clk$TRELLIS_IO_IN | 60.00 | 137.01 | met |

| Clock | Worst path logic (ns) | Routing (ns) | Routing share |
|---|---|---|---|
| core_clk | 7.96 | 10.68 | 57% |
| rgmii_rxc[0] | 1.90 | 3.57 | 65% |
| rgmii_rxc[1] | 1.87 | 3.43 | 65% |
| rgmii_rxc[2] | 1.69 | 4.55 | 73% |
| rgmii_rxc[3] | 1.87 | 3.16 | 63% |
| rgmii_rxc[4] | 1.83 | 3.29 | 64% |
| rgmii_rxc[5] | 1.50 | 3.68 | 71% |
| rgmii_rxc[6] | 1.90 | 3.02 | 61% |
| rgmii_rxc[7] | 1.83 | 3.62 | 66% |
| tx_clk | 0.46 | 4.94 | 91% |
| usb_clk | 2.12 | 5.18 | 71% |

| Cross-clock path (routed, not checked by nextpnr) | Max delay (ns) |
|---|---|
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[0]$TRELLIS_IO_IN | 1.63 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[1]$TRELLIS_IO_IN | 1.93 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[2]$TRELLIS_IO_IN | 3.05 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[3]$TRELLIS_IO_IN | 3.11 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[4]$TRELLIS_IO_IN | 2.77 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[5]$TRELLIS_IO_IN | 1.84 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[6]$TRELLIS_IO_IN | 1.63 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[7]$TRELLIS_IO_IN | 3.99 |
| posedge $glbnet$core_clk -> posedge $glbnet$tx_clk | 4.24 |
| posedge $glbnet$core_clk -> posedge $glbnet$usb_clk$TRELLIS_IO_IN | 3.81 |
| posedge $glbnet$rgmii_rxc[0]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.26 |
| posedge $glbnet$rgmii_rxc[1]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.29 |
| posedge $glbnet$rgmii_rxc[2]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.28 |
| posedge $glbnet$rgmii_rxc[3]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.10 |
| posedge $glbnet$rgmii_rxc[4]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.42 |
| posedge $glbnet$rgmii_rxc[5]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.61 |
| posedge $glbnet$rgmii_rxc[6]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.60 |
| posedge $glbnet$rgmii_rxc[7]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.41 |
| posedge $glbnet$tx_clk -> posedge $glbnet$core_clk | 3.91 |
| posedge $glbnet$usb_clk$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 3.44 |

Hold: nextpnr's hold analysis reported no violation within any clock or between related clocks.

- FAIL: $glbnet$core_clk at 53.65 MHz misses 62.5 MHz

1 failed
