### bridge image, seed 4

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
| $glbnet$core_clk | 62.50 | 57.03 | MISSED |
| $glbnet$rgmii_rxc[0]$TRELLIS_IO_IN | 125.00 | 166.78 | met |
| $glbnet$rgmii_rxc[1]$TRELLIS_IO_IN | 125.00 | 149.63 | met |
| $glbnet$rgmii_rxc[2]$TRELLIS_IO_IN | 125.00 | 155.01 | met |
| $glbnet$rgmii_rxc[3]$TRELLIS_IO_IN | 125.00 | 168.04 | met |
| $glbnet$rgmii_rxc[4]$TRELLIS_IO_IN | 125.00 | 184.57 | met |
| $glbnet$rgmii_rxc[5]$TRELLIS_IO_IN | 125.00 | 172.65 | met |
| $glbnet$rgmii_rxc[6]$TRELLIS_IO_IN | 125.00 | 169.81 | met |
| $glbnet$rgmii_rxc[7]$TRELLIS_IO_IN | 125.00 | 165.43 | met |
| $glbnet$tx_clk | 125.00 | 182.78 | met |
| $glbnet$usb_clk$TRELLIS_IO_IN | 60.00 | 191.31 | met |

| Clock | Worst path logic (ns) | Routing (ns) | Routing share |
|---|---|---|---|
| core_clk | 4.17 | 13.37 | 76% |
| rgmii_rxc[0] | 1.08 | 4.91 | 82% |
| rgmii_rxc[1] | 1.90 | 4.79 | 72% |
| rgmii_rxc[2] | 1.90 | 4.55 | 71% |
| rgmii_rxc[3] | 1.54 | 4.41 | 74% |
| rgmii_rxc[4] | 1.90 | 3.52 | 65% |
| rgmii_rxc[5] | 1.90 | 3.89 | 67% |
| rgmii_rxc[6] | 1.90 | 3.99 | 68% |
| rgmii_rxc[7] | 1.29 | 4.75 | 79% |
| tx_clk | 1.29 | 4.18 | 76% |
| usb_clk | 1.92 | 3.31 | 63% |

Wirelength: 434,003 after placement (the placer's estimate), 978,332 routed wires.

| Cross-clock path (routed, not checked by nextpnr) | Max delay (ns) |
|---|---|
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[0]$TRELLIS_IO_IN | 2.43 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[1]$TRELLIS_IO_IN | 1.39 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[2]$TRELLIS_IO_IN | 1.92 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[3]$TRELLIS_IO_IN | 1.36 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[4]$TRELLIS_IO_IN | 1.67 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[5]$TRELLIS_IO_IN | 1.36 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[6]$TRELLIS_IO_IN | 1.59 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[7]$TRELLIS_IO_IN | 2.48 |
| posedge $glbnet$core_clk -> posedge $glbnet$tx_clk | 5.55 |
| posedge $glbnet$core_clk -> posedge $glbnet$usb_clk$TRELLIS_IO_IN | 2.89 |
| posedge $glbnet$rgmii_rxc[0]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.09 |
| posedge $glbnet$rgmii_rxc[1]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.30 |
| posedge $glbnet$rgmii_rxc[2]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.33 |
| posedge $glbnet$rgmii_rxc[3]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.29 |
| posedge $glbnet$rgmii_rxc[4]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.97 |
| posedge $glbnet$rgmii_rxc[5]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.30 |
| posedge $glbnet$rgmii_rxc[6]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.28 |
| posedge $glbnet$rgmii_rxc[7]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.50 |
| posedge $glbnet$tx_clk -> posedge $glbnet$core_clk | 4.24 |
| posedge $glbnet$usb_clk$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 2.37 |

Hold: nextpnr's hold analysis reported no violation within any clock or between related clocks.

- FAIL: $glbnet$core_clk at 57.03 MHz misses 62.5 MHz

1 failed
