### bridge image, seed 2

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
| $glbnet$core_clk | 62.50 | 62.71 | met |
| $glbnet$rgmii_rxc[0]$TRELLIS_IO_IN | 125.00 | 173.01 | met |
| $glbnet$rgmii_rxc[1]$TRELLIS_IO_IN | 125.00 | 174.98 | met |
| $glbnet$rgmii_rxc[2]$TRELLIS_IO_IN | 125.00 | 158.76 | met |
| $glbnet$rgmii_rxc[3]$TRELLIS_IO_IN | 125.00 | 165.45 | met |
| $glbnet$rgmii_rxc[4]$TRELLIS_IO_IN | 125.00 | 174.37 | met |
| $glbnet$rgmii_rxc[5]$TRELLIS_IO_IN | 125.00 | 170.68 | met |
| $glbnet$rgmii_rxc[6]$TRELLIS_IO_IN | 125.00 | 170.65 | met |
| $glbnet$rgmii_rxc[7]$TRELLIS_IO_IN | 125.00 | 188.61 | met |
| $glbnet$tx_clk | 125.00 | 188.29 | met |
| $glbnet$usb_clk$TRELLIS_IO_IN | 60.00 | 179.44 | met |

| Clock | Worst path logic (ns) | Routing (ns) | Routing share |
|---|---|---|---|
| core_clk | 4.42 | 11.52 | 72% |
| rgmii_rxc[0] | 1.08 | 4.70 | 81% |
| rgmii_rxc[1] | 1.90 | 3.82 | 67% |
| rgmii_rxc[2] | 1.90 | 4.40 | 70% |
| rgmii_rxc[3] | 1.90 | 4.15 | 69% |
| rgmii_rxc[4] | 1.50 | 4.24 | 74% |
| rgmii_rxc[5] | 1.29 | 4.57 | 78% |
| rgmii_rxc[6] | 1.63 | 4.23 | 72% |
| rgmii_rxc[7] | 1.90 | 3.40 | 64% |
| tx_clk | 1.08 | 4.23 | 80% |
| usb_clk | 2.04 | 3.54 | 63% |

Wirelength: 438,957 after placement (the placer's estimate), 909,568 routed wires.

| Cross-clock path (routed, not checked by nextpnr) | Max delay (ns) |
|---|---|
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[0]$TRELLIS_IO_IN | 2.03 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[1]$TRELLIS_IO_IN | 1.38 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[2]$TRELLIS_IO_IN | 2.55 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[3]$TRELLIS_IO_IN | 2.48 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[4]$TRELLIS_IO_IN | 2.20 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[5]$TRELLIS_IO_IN | 1.37 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[6]$TRELLIS_IO_IN | 1.40 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[7]$TRELLIS_IO_IN | 1.97 |
| posedge $glbnet$core_clk -> posedge $glbnet$tx_clk | 5.29 |
| posedge $glbnet$core_clk -> posedge $glbnet$usb_clk$TRELLIS_IO_IN | 3.14 |
| posedge $glbnet$rgmii_rxc[0]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.36 |
| posedge $glbnet$rgmii_rxc[1]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.30 |
| posedge $glbnet$rgmii_rxc[2]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.13 |
| posedge $glbnet$rgmii_rxc[3]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.27 |
| posedge $glbnet$rgmii_rxc[4]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.51 |
| posedge $glbnet$rgmii_rxc[5]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.56 |
| posedge $glbnet$rgmii_rxc[6]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.31 |
| posedge $glbnet$rgmii_rxc[7]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.17 |
| posedge $glbnet$tx_clk -> posedge $glbnet$core_clk | 4.66 |
| posedge $glbnet$usb_clk$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.80 |

Hold: nextpnr's hold analysis reported no violation within any clock or between related clocks.


0 failed
