### switch image, seed 2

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
| $glbnet$core_clk | 62.50 | 54.15 | MISSED |
| $glbnet$rgmii_rxc[0]$TRELLIS_IO_IN | 125.00 | 180.67 | met |
| $glbnet$rgmii_rxc[1]$TRELLIS_IO_IN | 125.00 | 180.57 | met |
| $glbnet$rgmii_rxc[2]$TRELLIS_IO_IN | 125.00 | 201.94 | met |
| $glbnet$rgmii_rxc[3]$TRELLIS_IO_IN | 125.00 | 205.17 | met |
| $glbnet$rgmii_rxc[4]$TRELLIS_IO_IN | 125.00 | 174.06 | met |
| $glbnet$rgmii_rxc[5]$TRELLIS_IO_IN | 125.00 | 184.47 | met |
| $glbnet$rgmii_rxc[6]$TRELLIS_IO_IN | 125.00 | 187.48 | met |
| $glbnet$rgmii_rxc[7]$TRELLIS_IO_IN | 125.00 | 188.39 | met |
| $glbnet$tx_clk | 125.00 | 194.17 | met |
| $glbnet$usb_clk$TRELLIS_IO_IN | 60.00 | 188.64 | met |

| Clock | Worst path logic (ns) | Routing (ns) | Routing share |
|---|---|---|---|
| core_clk | 7.75 | 10.72 | 58% |
| rgmii_rxc[0] | 1.69 | 3.85 | 69% |
| rgmii_rxc[1] | 1.87 | 3.67 | 66% |
| rgmii_rxc[2] | 1.90 | 3.06 | 62% |
| rgmii_rxc[3] | 1.83 | 3.04 | 62% |
| rgmii_rxc[4] | 1.50 | 4.24 | 74% |
| rgmii_rxc[5] | 1.54 | 3.88 | 72% |
| rgmii_rxc[6] | 1.87 | 3.46 | 65% |
| rgmii_rxc[7] | 1.90 | 3.41 | 64% |
| tx_clk | 0.46 | 4.69 | 91% |
| usb_clk | 1.92 | 3.38 | 64% |

| Cross-clock path (routed, not checked by nextpnr) | Max delay (ns) |
|---|---|
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[0]$TRELLIS_IO_IN | 1.59 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[1]$TRELLIS_IO_IN | 1.63 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[2]$TRELLIS_IO_IN | 1.62 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[3]$TRELLIS_IO_IN | 1.83 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[4]$TRELLIS_IO_IN | 1.95 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[5]$TRELLIS_IO_IN | 1.63 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[6]$TRELLIS_IO_IN | 1.34 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[7]$TRELLIS_IO_IN | 1.89 |
| posedge $glbnet$core_clk -> posedge $glbnet$tx_clk | 4.54 |
| posedge $glbnet$core_clk -> posedge $glbnet$usb_clk$TRELLIS_IO_IN | 3.44 |
| posedge $glbnet$rgmii_rxc[0]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.35 |
| posedge $glbnet$rgmii_rxc[1]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.33 |
| posedge $glbnet$rgmii_rxc[2]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.60 |
| posedge $glbnet$rgmii_rxc[3]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.29 |
| posedge $glbnet$rgmii_rxc[4]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.41 |
| posedge $glbnet$rgmii_rxc[5]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.13 |
| posedge $glbnet$rgmii_rxc[6]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.12 |
| posedge $glbnet$rgmii_rxc[7]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.32 |
| posedge $glbnet$tx_clk -> posedge $glbnet$core_clk | 3.66 |
| posedge $glbnet$usb_clk$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 2.39 |

Hold: nextpnr's hold analysis reported no violation within any clock or between related clocks.

- FAIL: $glbnet$core_clk at 54.15 MHz misses 62.5 MHz

1 failed
