### bridge image, seed 1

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
| $glbnet$core_clk | 62.50 | 65.02 | met |
| $glbnet$rgmii_rxc[0]$TRELLIS_IO_IN | 125.00 | 173.31 | met |
| $glbnet$rgmii_rxc[1]$TRELLIS_IO_IN | 125.00 | 168.78 | met |
| $glbnet$rgmii_rxc[2]$TRELLIS_IO_IN | 125.00 | 168.95 | met |
| $glbnet$rgmii_rxc[3]$TRELLIS_IO_IN | 125.00 | 176.68 | met |
| $glbnet$rgmii_rxc[4]$TRELLIS_IO_IN | 125.00 | 161.66 | met |
| $glbnet$rgmii_rxc[5]$TRELLIS_IO_IN | 125.00 | 171.00 | met |
| $glbnet$rgmii_rxc[6]$TRELLIS_IO_IN | 125.00 | 141.36 | met |
| $glbnet$rgmii_rxc[7]$TRELLIS_IO_IN | 125.00 | 175.32 | met |
| $glbnet$tx_clk | 125.00 | 167.64 | met |
| $glbnet$usb_clk$TRELLIS_IO_IN | 60.00 | 184.20 | met |

| Clock | Worst path logic (ns) | Routing (ns) | Routing share |
|---|---|---|---|
| core_clk | 3.73 | 11.65 | 76% |
| rgmii_rxc[0] | 1.90 | 3.87 | 67% |
| rgmii_rxc[1] | 1.90 | 4.03 | 68% |
| rgmii_rxc[2] | 1.54 | 4.38 | 74% |
| rgmii_rxc[3] | 1.50 | 4.16 | 73% |
| rgmii_rxc[4] | 1.29 | 4.89 | 79% |
| rgmii_rxc[5] | 1.90 | 3.95 | 68% |
| rgmii_rxc[6] | 1.83 | 5.24 | 74% |
| rgmii_rxc[7] | 1.90 | 3.81 | 67% |
| tx_clk | 1.29 | 4.67 | 78% |
| usb_clk | 2.04 | 3.39 | 62% |

Wirelength: 436,865 after placement (the placer's estimate), 899,684 routed wires.

| Cross-clock path (routed, not checked by nextpnr) | Max delay (ns) |
|---|---|
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[0]$TRELLIS_IO_IN | 1.51 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[1]$TRELLIS_IO_IN | 1.61 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[2]$TRELLIS_IO_IN | 2.75 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[3]$TRELLIS_IO_IN | 2.19 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[4]$TRELLIS_IO_IN | 2.40 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[5]$TRELLIS_IO_IN | 1.35 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[6]$TRELLIS_IO_IN | 1.66 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[7]$TRELLIS_IO_IN | 1.96 |
| posedge $glbnet$core_clk -> posedge $glbnet$tx_clk | 5.47 |
| posedge $glbnet$core_clk -> posedge $glbnet$usb_clk$TRELLIS_IO_IN | 2.87 |
| posedge $glbnet$rgmii_rxc[0]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.36 |
| posedge $glbnet$rgmii_rxc[1]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 2.08 |
| posedge $glbnet$rgmii_rxc[2]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.50 |
| posedge $glbnet$rgmii_rxc[3]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.32 |
| posedge $glbnet$rgmii_rxc[4]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.52 |
| posedge $glbnet$rgmii_rxc[5]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.17 |
| posedge $glbnet$rgmii_rxc[6]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.31 |
| posedge $glbnet$rgmii_rxc[7]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.08 |
| posedge $glbnet$tx_clk -> posedge $glbnet$core_clk | 4.00 |
| posedge $glbnet$usb_clk$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.76 |

Hold: nextpnr's hold analysis reported no violation within any clock or between related clocks.


0 failed
