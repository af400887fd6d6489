### switch image, seed 4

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
| $glbnet$core_clk | 62.50 | 51.69 | MISSED |
| $glbnet$rgmii_rxc[0]$TRELLIS_IO_IN | 125.00 | 174.34 | met |
| $glbnet$rgmii_rxc[1]$TRELLIS_IO_IN | 125.00 | 194.55 | met |
| $glbnet$rgmii_rxc[2]$TRELLIS_IO_IN | 125.00 | 157.53 | met |
| $glbnet$rgmii_rxc[3]$TRELLIS_IO_IN | 125.00 | 199.60 | met |
| $glbnet$rgmii_rxc[4]$TRELLIS_IO_IN | 125.00 | 195.08 | met |
| $glbnet$rgmii_rxc[5]$TRELLIS_IO_IN | 125.00 | 205.17 | met |
| $glbnet$rgmii_rxc[6]$TRELLIS_IO_IN | 125.00 | 191.13 | met |
| $glbnet$rgmii_rxc[7]$TRELLIS_IO_IN | 125.00 | 178.73 | met |
| $glbnet$tx_clk | 125.00 | 170.79 | met |
| $glbnet$usb_clk$TRELLIS_IO_IN | 60.00 | 132.66 | met |

| Clock | Worst path logic (ns) | Routing (ns) | Routing share |
|---|---|---|---|
| core_clk | 7.33 | 12.01 | 62% |
| rgmii_rxc[0] | 1.90 | 3.84 | 67% |
| rgmii_rxc[1] | 1.50 | 3.64 | 71% |
| rgmii_rxc[2] | 1.83 | 4.51 | 71% |
| rgmii_rxc[3] | 1.90 | 3.11 | 62% |
| rgmii_rxc[4] | 1.87 | 3.26 | 64% |
| rgmii_rxc[5] | 1.12 | 3.75 | 77% |
| rgmii_rxc[6] | 1.29 | 3.94 | 75% |
| rgmii_rxc[7] | 1.29 | 4.30 | 77% |
| tx_clk | 0.46 | 5.39 | 92% |
| usb_clk | 2.33 | 5.21 | 69% |

| Cross-clock path (routed, not checked by nextpnr) | Max delay (ns) |
|---|---|
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[0]$TRELLIS_IO_IN | 1.63 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[1]$TRELLIS_IO_IN | 1.58 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[2]$TRELLIS_IO_IN | 3.39 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[3]$TRELLIS_IO_IN | 3.16 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[4]$TRELLIS_IO_IN | 1.63 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[5]$TRELLIS_IO_IN | 1.61 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[6]$TRELLIS_IO_IN | 1.57 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[7]$TRELLIS_IO_IN | 2.23 |
| posedge $glbnet$core_clk -> posedge $glbnet$tx_clk | 4.14 |
| posedge $glbnet$core_clk -> posedge $glbnet$usb_clk$TRELLIS_IO_IN | 3.33 |
| posedge $glbnet$rgmii_rxc[0]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.30 |
| posedge $glbnet$rgmii_rxc[1]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.10 |
| posedge $glbnet$rgmii_rxc[2]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.87 |
| posedge $glbnet$rgmii_rxc[3]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.36 |
| posedge $glbnet$rgmii_rxc[4]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.42 |
| posedge $glbnet$rgmii_rxc[5]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.29 |
| posedge $glbnet$rgmii_rxc[6]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.60 |
| posedge $glbnet$rgmii_rxc[7]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.37 |
| posedge $glbnet$tx_clk -> posedge $glbnet$core_clk | 3.79 |
| posedge $glbnet$usb_clk$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 3.49 |

Hold: nextpnr's hold analysis reported no violation within any clock or between related clocks.

- FAIL: $glbnet$core_clk at 51.69 MHz misses 62.5 MHz

1 failed
