### bridge image, seed 2

| Resource | Used | Available |
|---|---|---|
| TRELLIS_COMB | 57775 | 83640 |
| TRELLIS_FF | 27986 | 83640 |
| TRELLIS_RAMW | 332 | 10455 |
| DP16KD | 136 | 208 |
| DCCA | 12 | 56 |
| EHXPLLL | 1 | 4 |
| TRELLIS_IO | 122 | 365 |
| IOLOGIC | 88 | 224 |
| MULT18X18D | 0 | 156 |

| Clock | Constraint (MHz) | Achieved (MHz) | Result |
|---|---|---|---|
| $glbnet$core_clk | 62.50 | 65.80 | met |
| $glbnet$rgmii_rxc[0]$TRELLIS_IO_IN | 125.00 | 158.33 | met |
| $glbnet$rgmii_rxc[1]$TRELLIS_IO_IN | 125.00 | 163.32 | met |
| $glbnet$rgmii_rxc[2]$TRELLIS_IO_IN | 125.00 | 178.67 | met |
| $glbnet$rgmii_rxc[3]$TRELLIS_IO_IN | 125.00 | 181.72 | met |
| $glbnet$rgmii_rxc[4]$TRELLIS_IO_IN | 125.00 | 182.68 | met |
| $glbnet$rgmii_rxc[5]$TRELLIS_IO_IN | 125.00 | 167.00 | met |
| $glbnet$rgmii_rxc[6]$TRELLIS_IO_IN | 125.00 | 173.76 | met |
| $glbnet$rgmii_rxc[7]$TRELLIS_IO_IN | 125.00 | 165.34 | met |
| $glbnet$tx_clk | 125.00 | 164.39 | met |
| $glbnet$usb_clk$TRELLIS_IO_IN | 60.00 | 191.50 | met |

| Clock | Worst path logic (ns) | Routing (ns) | Routing share |
|---|---|---|---|
| core_clk | 2.33 | 12.87 | 85% |
| rgmii_rxc[0] | 1.90 | 4.42 | 70% |
| rgmii_rxc[1] | 1.29 | 4.83 | 79% |
| rgmii_rxc[2] | 1.87 | 3.73 | 67% |
| rgmii_rxc[3] | 1.90 | 3.61 | 66% |
| rgmii_rxc[4] | 1.90 | 3.58 | 65% |
| rgmii_rxc[5] | 1.90 | 4.09 | 68% |
| rgmii_rxc[6] | 1.90 | 3.86 | 67% |
| rgmii_rxc[7] | 1.83 | 4.21 | 70% |
| tx_clk | 1.08 | 5.00 | 82% |
| usb_clk | 1.50 | 3.72 | 71% |

Wirelength: 429,403 after placement (the placer's estimate), 962,657 routed wires.

| Cross-clock path (routed, not checked by nextpnr) | Max delay (ns) |
|---|---|
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[0]$TRELLIS_IO_IN | 1.38 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[1]$TRELLIS_IO_IN | 1.36 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[2]$TRELLIS_IO_IN | 1.94 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[3]$TRELLIS_IO_IN | 2.47 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[4]$TRELLIS_IO_IN | 2.06 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[5]$TRELLIS_IO_IN | 1.54 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[6]$TRELLIS_IO_IN | 2.49 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[7]$TRELLIS_IO_IN | 2.50 |
| posedge $glbnet$core_clk -> posedge $glbnet$tx_clk | 5.03 |
| posedge $glbnet$core_clk -> posedge $glbnet$usb_clk$TRELLIS_IO_IN | 2.62 |
| posedge $glbnet$rgmii_rxc[0]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.11 |
| posedge $glbnet$rgmii_rxc[1]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.35 |
| posedge $glbnet$rgmii_rxc[2]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.26 |
| posedge $glbnet$rgmii_rxc[3]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.28 |
| posedge $glbnet$rgmii_rxc[4]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.99 |
| posedge $glbnet$rgmii_rxc[5]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 2.00 |
| posedge $glbnet$rgmii_rxc[6]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.13 |
| posedge $glbnet$rgmii_rxc[7]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.17 |
| posedge $glbnet$tx_clk -> posedge $glbnet$core_clk | 5.13 |
| posedge $glbnet$usb_clk$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 2.00 |

Hold: nextpnr's hold analysis reported no violation within any clock or between related clocks.


0 failed
