### bridge image, seed 3

| Resource | Used | Available |
|---|---|---|
| TRELLIS_COMB | 52693 | 83640 |
| TRELLIS_FF | 27106 | 83640 |
| TRELLIS_RAMW | 316 | 10455 |
| DP16KD | 136 | 208 |
| DCCA | 12 | 56 |
| EHXPLLL | 1 | 4 |
| TRELLIS_IO | 122 | 365 |
| IOLOGIC | 88 | 224 |
| MULT18X18D | 0 | 156 |

| Clock | Constraint (MHz) | Achieved (MHz) | Result |
|---|---|---|---|
| $glbnet$core_clk | 62.50 | 69.57 | met |
| $glbnet$rgmii_rxc[0]$TRELLIS_IO_IN | 125.00 | 148.61 | met |
| $glbnet$rgmii_rxc[1]$TRELLIS_IO_IN | 125.00 | 179.18 | met |
| $glbnet$rgmii_rxc[2]$TRELLIS_IO_IN | 125.00 | 183.99 | met |
| $glbnet$rgmii_rxc[3]$TRELLIS_IO_IN | 125.00 | 162.05 | met |
| $glbnet$rgmii_rxc[4]$TRELLIS_IO_IN | 125.00 | 164.58 | met |
| $glbnet$rgmii_rxc[5]$TRELLIS_IO_IN | 125.00 | 169.92 | met |
| $glbnet$rgmii_rxc[6]$TRELLIS_IO_IN | 125.00 | 173.64 | met |
| $glbnet$rgmii_rxc[7]$TRELLIS_IO_IN | 125.00 | 173.19 | met |
| $glbnet$tx_clk | 125.00 | 187.48 | met |
| $glbnet$usb_clk$TRELLIS_IO_IN | 60.00 | 175.10 | met |

| Clock | Worst path logic (ns) | Routing (ns) | Routing share |
|---|---|---|---|
| core_clk | 3.81 | 10.57 | 74% |
| rgmii_rxc[0] | 1.29 | 5.44 | 81% |
| rgmii_rxc[1] | 1.54 | 4.04 | 72% |
| rgmii_rxc[2] | 1.90 | 3.54 | 65% |
| rgmii_rxc[3] | 1.69 | 4.48 | 73% |
| rgmii_rxc[4] | 1.29 | 4.78 | 79% |
| rgmii_rxc[5] | 1.69 | 4.20 | 71% |
| rgmii_rxc[6] | 1.50 | 4.26 | 74% |
| rgmii_rxc[7] | 1.29 | 4.48 | 78% |
| tx_clk | 1.08 | 4.25 | 80% |
| usb_clk | 2.04 | 3.67 | 64% |

Wirelength: 432,910 after placement (the placer's estimate), 901,749 routed wires.

| Cross-clock path (routed, not checked by nextpnr) | Max delay (ns) |
|---|---|
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[0]$TRELLIS_IO_IN | 1.83 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[1]$TRELLIS_IO_IN | 1.64 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[2]$TRELLIS_IO_IN | 2.42 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[3]$TRELLIS_IO_IN | 1.76 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[4]$TRELLIS_IO_IN | 1.64 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[5]$TRELLIS_IO_IN | 1.40 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[6]$TRELLIS_IO_IN | 2.14 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[7]$TRELLIS_IO_IN | 2.47 |
| posedge $glbnet$core_clk -> posedge $glbnet$tx_clk | 4.78 |
| posedge $glbnet$core_clk -> posedge $glbnet$usb_clk$TRELLIS_IO_IN | 2.89 |
| posedge $glbnet$rgmii_rxc[0]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.31 |
| posedge $glbnet$rgmii_rxc[1]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.52 |
| posedge $glbnet$rgmii_rxc[2]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 2.41 |
| posedge $glbnet$rgmii_rxc[3]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.08 |
| posedge $glbnet$rgmii_rxc[4]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.36 |
| posedge $glbnet$rgmii_rxc[5]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.34 |
| posedge $glbnet$rgmii_rxc[6]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.63 |
| posedge $glbnet$rgmii_rxc[7]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.44 |
| posedge $glbnet$tx_clk -> posedge $glbnet$core_clk | 4.24 |
| posedge $glbnet$usb_clk$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 2.48 |

Hold: nextpnr's hold analysis reported no violation within any clock or between related clocks.


0 failed
