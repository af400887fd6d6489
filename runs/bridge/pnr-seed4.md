### bridge image, seed 4

| Resource | Used | Available |
|---|---|---|
| TRELLIS_COMB | 53213 | 83640 |
| TRELLIS_FF | 27479 | 83640 |
| TRELLIS_RAMW | 312 | 10455 |
| DP16KD | 136 | 208 |
| DCCA | 12 | 56 |
| EHXPLLL | 1 | 4 |
| TRELLIS_IO | 122 | 365 |
| IOLOGIC | 88 | 224 |
| MULT18X18D | 0 | 156 |

| Clock | Constraint (MHz) | Achieved (MHz) | Result |
|---|---|---|---|
| $glbnet$core_clk | 62.50 | 73.39 | met |
| $glbnet$rgmii_rxc[0]$TRELLIS_IO_IN | 125.00 | 204.96 | met |
| $glbnet$rgmii_rxc[1]$TRELLIS_IO_IN | 125.00 | 192.12 | met |
| $glbnet$rgmii_rxc[2]$TRELLIS_IO_IN | 125.00 | 199.60 | met |
| $glbnet$rgmii_rxc[3]$TRELLIS_IO_IN | 125.00 | 214.96 | met |
| $glbnet$rgmii_rxc[4]$TRELLIS_IO_IN | 125.00 | 187.76 | met |
| $glbnet$rgmii_rxc[5]$TRELLIS_IO_IN | 125.00 | 203.21 | met |
| $glbnet$rgmii_rxc[6]$TRELLIS_IO_IN | 125.00 | 212.45 | met |
| $glbnet$rgmii_rxc[7]$TRELLIS_IO_IN | 125.00 | 193.69 | met |
| $glbnet$tx_clk | 125.00 | 200.84 | met |
| $glbnet$usb_clk$TRELLIS_IO_IN | 60.00 | 126.21 | met |

| Clock | Worst path logic (ns) | Routing (ns) | Routing share |
|---|---|---|---|
| core_clk | 1.50 | 12.12 | 89% |
| rgmii_rxc[0] | 1.87 | 3.01 | 62% |
| rgmii_rxc[1] | 1.90 | 3.31 | 64% |
| rgmii_rxc[2] | 1.90 | 3.11 | 62% |
| rgmii_rxc[3] | 1.87 | 2.78 | 60% |
| rgmii_rxc[4] | 1.29 | 4.03 | 76% |
| rgmii_rxc[5] | 1.33 | 3.59 | 73% |
| rgmii_rxc[6] | 1.90 | 2.81 | 60% |
| rgmii_rxc[7] | 1.90 | 3.27 | 63% |
| tx_clk | 0.46 | 4.52 | 91% |
| usb_clk | 2.33 | 5.59 | 71% |

| Cross-clock path (routed, not checked by nextpnr) | Max delay (ns) |
|---|---|
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[0]$TRELLIS_IO_IN | 1.65 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[1]$TRELLIS_IO_IN | 1.34 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[2]$TRELLIS_IO_IN | 1.33 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[3]$TRELLIS_IO_IN | 1.34 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[4]$TRELLIS_IO_IN | 1.34 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[5]$TRELLIS_IO_IN | 1.62 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[6]$TRELLIS_IO_IN | 2.75 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[7]$TRELLIS_IO_IN | 1.33 |
| posedge $glbnet$core_clk -> posedge $glbnet$tx_clk | 4.44 |
| posedge $glbnet$core_clk -> posedge $glbnet$usb_clk$TRELLIS_IO_IN | 3.34 |
| posedge $glbnet$rgmii_rxc[0]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.09 |
| posedge $glbnet$rgmii_rxc[1]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.09 |
| posedge $glbnet$rgmii_rxc[2]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.29 |
| posedge $glbnet$rgmii_rxc[3]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.07 |
| posedge $glbnet$rgmii_rxc[4]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.08 |
| posedge $glbnet$rgmii_rxc[5]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.06 |
| posedge $glbnet$rgmii_rxc[6]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.10 |
| posedge $glbnet$rgmii_rxc[7]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.06 |
| posedge $glbnet$tx_clk -> posedge $glbnet$core_clk | 3.70 |
| posedge $glbnet$usb_clk$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 3.13 |

Hold: nextpnr's hold analysis reported no violation within any clock or between related clocks.


0 failed
