### switch image, seed 1, RTL of 415f1d3

| Resource | Used | Available |
|---|---|---|
| TRELLIS_COMB | 67211 | 83640 |
| TRELLIS_FF | 33917 | 83640 |
| TRELLIS_RAMW | 316 | 10455 |
| DP16KD | 184 | 208 |
| DCCA | 12 | 56 |
| EHXPLLL | 1 | 4 |
| TRELLIS_IO | 122 | 365 |
| IOLOGIC | 88 | 224 |
| MULT18X18D | 0 | 156 |

| Clock | Constraint (MHz) | Achieved (MHz) | Result |
|---|---|---|---|
| $glbnet$core_clk | 62.50 | 49.10 | MISSED |
| $glbnet$rgmii_rxc[0]$TRELLIS_IO_IN | 125.00 | 175.78 | met |
| $glbnet$rgmii_rxc[1]$TRELLIS_IO_IN | 125.00 | 183.76 | met |
| $glbnet$rgmii_rxc[2]$TRELLIS_IO_IN | 125.00 | 201.82 | met |
| $glbnet$rgmii_rxc[3]$TRELLIS_IO_IN | 125.00 | 189.50 | met |
| $glbnet$rgmii_rxc[4]$TRELLIS_IO_IN | 125.00 | 186.67 | met |
| $glbnet$rgmii_rxc[5]$TRELLIS_IO_IN | 125.00 | 188.29 | met |
| $glbnet$rgmii_rxc[6]$TRELLIS_IO_IN | 125.00 | 201.94 | met |
| $glbnet$rgmii_rxc[7]$TRELLIS_IO_IN | 125.00 | 178.32 | met |
| $glbnet$tx_clk | 125.00 | 178.22 | met |
| $glbnet$usb_clk$TRELLIS_IO_IN | 60.00 | 171.61 | met |

| Clock | Worst path logic (ns) | Routing (ns) | Routing share |
|---|---|---|---|
| core_clk | 7.75 | 12.62 | 62% |
| rgmii_rxc[0] | 1.87 | 3.82 | 67% |
| rgmii_rxc[1] | 1.54 | 3.90 | 72% |
| rgmii_rxc[2] | 1.87 | 3.09 | 62% |
| rgmii_rxc[3] | 1.87 | 3.41 | 65% |
| rgmii_rxc[4] | 1.90 | 3.46 | 65% |
| rgmii_rxc[5] | 1.83 | 3.48 | 66% |
| rgmii_rxc[6] | 1.90 | 3.06 | 62% |
| rgmii_rxc[7] | 1.83 | 3.77 | 67% |
| tx_clk | 0.46 | 5.15 | 92% |
| usb_clk | 2.04 | 3.79 | 65% |

| Cross-clock path (routed, not checked by nextpnr) | Max delay (ns) |
|---|---|
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[0]$TRELLIS_IO_IN | 1.88 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[1]$TRELLIS_IO_IN | 1.34 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[2]$TRELLIS_IO_IN | 1.39 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[3]$TRELLIS_IO_IN | 1.65 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[4]$TRELLIS_IO_IN | 2.20 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[5]$TRELLIS_IO_IN | 1.54 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[6]$TRELLIS_IO_IN | 1.35 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[7]$TRELLIS_IO_IN | 1.88 |
| posedge $glbnet$core_clk -> posedge $glbnet$tx_clk | 4.02 |
| posedge $glbnet$core_clk -> posedge $glbnet$usb_clk$TRELLIS_IO_IN | 2.92 |
| posedge $glbnet$rgmii_rxc[0]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.84 |
| posedge $glbnet$rgmii_rxc[1]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.13 |
| posedge $glbnet$rgmii_rxc[2]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.31 |
| posedge $glbnet$rgmii_rxc[3]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.43 |
| posedge $glbnet$rgmii_rxc[4]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.11 |
| posedge $glbnet$rgmii_rxc[5]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.34 |
| posedge $glbnet$rgmii_rxc[6]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.11 |
| posedge $glbnet$rgmii_rxc[7]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.51 |
| posedge $glbnet$tx_clk -> posedge $glbnet$core_clk | 3.57 |
| posedge $glbnet$usb_clk$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 2.38 |

Hold: nextpnr's hold analysis reported no violation within any clock or between related clocks.

- FAIL: $glbnet$core_clk at 49.10 MHz misses 62.5 MHz

1 failed
