### bridge image, seed 3

| Resource | Used | Available |
|---|---|---|
| TRELLIS_COMB | 58657 | 83640 |
| TRELLIS_FF | 28226 | 83640 |
| TRELLIS_RAMW | 332 | 10455 |
| DP16KD | 136 | 208 |
| DCCA | 12 | 56 |
| EHXPLLL | 1 | 4 |
| TRELLIS_IO | 122 | 365 |
| IOLOGIC | 88 | 224 |
| MULT18X18D | 0 | 156 |

| Clock | Constraint (MHz) | Achieved (MHz) | Result |
|---|---|---|---|
| $glbnet$core_clk | 62.50 | 62.40 | MISSED |
| $glbnet$rgmii_rxc[0]$TRELLIS_IO_IN | 125.00 | 154.44 | met |
| $glbnet$rgmii_rxc[1]$TRELLIS_IO_IN | 125.00 | 190.51 | met |
| $glbnet$rgmii_rxc[2]$TRELLIS_IO_IN | 125.00 | 172.41 | met |
| $glbnet$rgmii_rxc[3]$TRELLIS_IO_IN | 125.00 | 163.91 | met |
| $glbnet$rgmii_rxc[4]$TRELLIS_IO_IN | 125.00 | 172.12 | met |
| $glbnet$rgmii_rxc[5]$TRELLIS_IO_IN | 125.00 | 175.38 | met |
| $glbnet$rgmii_rxc[6]$TRELLIS_IO_IN | 125.00 | 167.59 | met |
| $glbnet$rgmii_rxc[7]$TRELLIS_IO_IN | 125.00 | 171.03 | met |
| $glbnet$tx_clk | 125.00 | 161.89 | met |
| $glbnet$usb_clk$TRELLIS_IO_IN | 60.00 | 196.73 | met |

| Clock | Worst path logic (ns) | Routing (ns) | Routing share |
|---|---|---|---|
| core_clk | 3.58 | 12.44 | 78% |
| rgmii_rxc[0] | 1.29 | 5.18 | 80% |
| rgmii_rxc[1] | 1.29 | 3.96 | 75% |
| rgmii_rxc[2] | 1.83 | 3.97 | 68% |
| rgmii_rxc[3] | 1.08 | 5.02 | 82% |
| rgmii_rxc[4] | 1.29 | 4.52 | 78% |
| rgmii_rxc[5] | 1.90 | 3.81 | 67% |
| rgmii_rxc[6] | 1.90 | 4.07 | 68% |
| rgmii_rxc[7] | 1.90 | 3.95 | 68% |
| tx_clk | 1.29 | 4.89 | 79% |
| usb_clk | 1.50 | 3.58 | 70% |

Wirelength: 437,811 after placement (the placer's estimate), 977,310 routed wires.

| Cross-clock path (routed, not checked by nextpnr) | Max delay (ns) |
|---|---|
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[0]$TRELLIS_IO_IN | 1.60 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[1]$TRELLIS_IO_IN | 1.40 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[2]$TRELLIS_IO_IN | 2.46 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[3]$TRELLIS_IO_IN | 2.87 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[4]$TRELLIS_IO_IN | 1.60 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[5]$TRELLIS_IO_IN | 1.41 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[6]$TRELLIS_IO_IN | 3.06 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[7]$TRELLIS_IO_IN | 2.55 |
| posedge $glbnet$core_clk -> posedge $glbnet$tx_clk | 5.31 |
| posedge $glbnet$core_clk -> posedge $glbnet$usb_clk$TRELLIS_IO_IN | 2.59 |
| posedge $glbnet$rgmii_rxc[0]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.31 |
| posedge $glbnet$rgmii_rxc[1]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.63 |
| posedge $glbnet$rgmii_rxc[2]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.36 |
| posedge $glbnet$rgmii_rxc[3]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.32 |
| posedge $glbnet$rgmii_rxc[4]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.50 |
| posedge $glbnet$rgmii_rxc[5]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.31 |
| posedge $glbnet$rgmii_rxc[6]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.60 |
| posedge $glbnet$rgmii_rxc[7]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.11 |
| posedge $glbnet$tx_clk -> posedge $glbnet$core_clk | 4.21 |
| posedge $glbnet$usb_clk$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.95 |

Hold: nextpnr's hold analysis reported no violation within any clock or between related clocks.

- FAIL: $glbnet$core_clk at 62.40 MHz misses 62.5 MHz

1 failed
