### bridge image, seed 4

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
| $glbnet$core_clk | 62.50 | 66.92 | met |
| $glbnet$rgmii_rxc[0]$TRELLIS_IO_IN | 125.00 | 168.12 | met |
| $glbnet$rgmii_rxc[1]$TRELLIS_IO_IN | 125.00 | 167.62 | met |
| $glbnet$rgmii_rxc[2]$TRELLIS_IO_IN | 125.00 | 167.17 | met |
| $glbnet$rgmii_rxc[3]$TRELLIS_IO_IN | 125.00 | 160.05 | met |
| $glbnet$rgmii_rxc[4]$TRELLIS_IO_IN | 125.00 | 164.15 | met |
| $glbnet$rgmii_rxc[5]$TRELLIS_IO_IN | 125.00 | 177.53 | met |
| $glbnet$rgmii_rxc[6]$TRELLIS_IO_IN | 125.00 | 167.64 | met |
| $glbnet$rgmii_rxc[7]$TRELLIS_IO_IN | 125.00 | 164.39 | met |
| $glbnet$tx_clk | 125.00 | 182.52 | met |
| $glbnet$usb_clk$TRELLIS_IO_IN | 60.00 | 172.38 | met |

| Clock | Worst path logic (ns) | Routing (ns) | Routing share |
|---|---|---|---|
| core_clk | 3.10 | 11.84 | 79% |
| rgmii_rxc[0] | 1.50 | 4.45 | 75% |
| rgmii_rxc[1] | 1.90 | 4.07 | 68% |
| rgmii_rxc[2] | 1.90 | 4.09 | 68% |
| rgmii_rxc[3] | 1.29 | 4.96 | 79% |
| rgmii_rxc[4] | 1.83 | 4.26 | 70% |
| rgmii_rxc[5] | 1.90 | 3.74 | 66% |
| rgmii_rxc[6] | 1.83 | 4.13 | 69% |
| rgmii_rxc[7] | 1.29 | 4.79 | 79% |
| tx_clk | 1.29 | 4.19 | 76% |
| usb_clk | 2.04 | 3.76 | 65% |

Wirelength: 445,114 after placement (the placer's estimate), 970,485 routed wires.

| Cross-clock path (routed, not checked by nextpnr) | Max delay (ns) |
|---|---|
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[0]$TRELLIS_IO_IN | 1.66 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[1]$TRELLIS_IO_IN | 1.40 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[2]$TRELLIS_IO_IN | 2.25 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[3]$TRELLIS_IO_IN | 1.35 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[4]$TRELLIS_IO_IN | 1.74 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[5]$TRELLIS_IO_IN | 1.37 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[6]$TRELLIS_IO_IN | 2.25 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[7]$TRELLIS_IO_IN | 3.15 |
| posedge $glbnet$core_clk -> posedge $glbnet$tx_clk | 5.50 |
| posedge $glbnet$core_clk -> posedge $glbnet$usb_clk$TRELLIS_IO_IN | 2.57 |
| posedge $glbnet$rgmii_rxc[0]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.76 |
| posedge $glbnet$rgmii_rxc[1]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.10 |
| posedge $glbnet$rgmii_rxc[2]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.41 |
| posedge $glbnet$rgmii_rxc[3]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.57 |
| posedge $glbnet$rgmii_rxc[4]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.53 |
| posedge $glbnet$rgmii_rxc[5]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.17 |
| posedge $glbnet$rgmii_rxc[6]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.13 |
| posedge $glbnet$rgmii_rxc[7]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.70 |
| posedge $glbnet$tx_clk -> posedge $glbnet$core_clk | 4.23 |
| posedge $glbnet$usb_clk$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.98 |

Hold: nextpnr's hold analysis reported no violation within any clock or between related clocks.


0 failed
