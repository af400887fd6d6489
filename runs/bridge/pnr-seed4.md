### bridge image, seed 4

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
| $glbnet$core_clk | 62.50 | 64.78 | met |
| $glbnet$rgmii_rxc[0]$TRELLIS_IO_IN | 125.00 | 173.55 | met |
| $glbnet$rgmii_rxc[1]$TRELLIS_IO_IN | 125.00 | 165.34 | met |
| $glbnet$rgmii_rxc[2]$TRELLIS_IO_IN | 125.00 | 180.70 | met |
| $glbnet$rgmii_rxc[3]$TRELLIS_IO_IN | 125.00 | 177.12 | met |
| $glbnet$rgmii_rxc[4]$TRELLIS_IO_IN | 125.00 | 185.98 | met |
| $glbnet$rgmii_rxc[5]$TRELLIS_IO_IN | 125.00 | 177.75 | met |
| $glbnet$rgmii_rxc[6]$TRELLIS_IO_IN | 125.00 | 172.95 | met |
| $glbnet$rgmii_rxc[7]$TRELLIS_IO_IN | 125.00 | 182.38 | met |
| $glbnet$tx_clk | 125.00 | 149.34 | met |
| $glbnet$usb_clk$TRELLIS_IO_IN | 60.00 | 180.70 | met |

| Clock | Worst path logic (ns) | Routing (ns) | Routing share |
|---|---|---|---|
| core_clk | 3.89 | 11.55 | 75% |
| rgmii_rxc[0] | 1.87 | 3.89 | 68% |
| rgmii_rxc[1] | 1.90 | 4.15 | 69% |
| rgmii_rxc[2] | 1.90 | 3.64 | 66% |
| rgmii_rxc[3] | 1.50 | 4.15 | 73% |
| rgmii_rxc[4] | 1.69 | 3.69 | 69% |
| rgmii_rxc[5] | 1.83 | 3.79 | 67% |
| rgmii_rxc[6] | 1.69 | 4.09 | 71% |
| rgmii_rxc[7] | 1.90 | 3.59 | 65% |
| tx_clk | 1.29 | 5.40 | 81% |
| usb_clk | 1.71 | 3.83 | 69% |

Wirelength: 432,290 after placement (the placer's estimate), 906,372 routed wires.

| Cross-clock path (routed, not checked by nextpnr) | Max delay (ns) |
|---|---|
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[0]$TRELLIS_IO_IN | 1.38 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[1]$TRELLIS_IO_IN | 1.67 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[2]$TRELLIS_IO_IN | 1.98 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[3]$TRELLIS_IO_IN | 2.86 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[4]$TRELLIS_IO_IN | 2.23 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[5]$TRELLIS_IO_IN | 1.59 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[6]$TRELLIS_IO_IN | 1.60 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[7]$TRELLIS_IO_IN | 1.36 |
| posedge $glbnet$core_clk -> posedge $glbnet$tx_clk | 4.80 |
| posedge $glbnet$core_clk -> posedge $glbnet$usb_clk$TRELLIS_IO_IN | 3.08 |
| posedge $glbnet$rgmii_rxc[0]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.53 |
| posedge $glbnet$rgmii_rxc[1]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.29 |
| posedge $glbnet$rgmii_rxc[2]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 2.25 |
| posedge $glbnet$rgmii_rxc[3]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.17 |
| posedge $glbnet$rgmii_rxc[4]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.27 |
| posedge $glbnet$rgmii_rxc[5]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.98 |
| posedge $glbnet$rgmii_rxc[6]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.30 |
| posedge $glbnet$rgmii_rxc[7]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.30 |
| posedge $glbnet$tx_clk -> posedge $glbnet$core_clk | 4.37 |
| posedge $glbnet$usb_clk$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.75 |

Hold: nextpnr's hold analysis reported no violation within any clock or between related clocks.


0 failed
