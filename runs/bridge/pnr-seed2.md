### bridge image, seed 2

| Resource | Used | Available |
|---|---|---|
| TRELLIS_COMB | 57985 | 83640 |
| TRELLIS_FF | 28066 | 83640 |
| TRELLIS_RAMW | 332 | 10455 |
| DP16KD | 136 | 208 |
| DCCA | 12 | 56 |
| EHXPLLL | 1 | 4 |
| TRELLIS_IO | 122 | 365 |
| IOLOGIC | 88 | 224 |
| MULT18X18D | 0 | 156 |

| Clock | Constraint (MHz) | Achieved (MHz) | Result |
|---|---|---|---|
| $glbnet$core_clk | 62.50 | 61.14 | MISSED |
| $glbnet$rgmii_rxc[0]$TRELLIS_IO_IN | 125.00 | 158.98 | met |
| $glbnet$rgmii_rxc[1]$TRELLIS_IO_IN | 125.00 | 156.74 | met |
| $glbnet$rgmii_rxc[2]$TRELLIS_IO_IN | 125.00 | 158.43 | met |
| $glbnet$rgmii_rxc[3]$TRELLIS_IO_IN | 125.00 | 173.82 | met |
| $glbnet$rgmii_rxc[4]$TRELLIS_IO_IN | 125.00 | 171.76 | met |
| $glbnet$rgmii_rxc[5]$TRELLIS_IO_IN | 125.00 | 153.37 | met |
| $glbnet$rgmii_rxc[6]$TRELLIS_IO_IN | 125.00 | 189.11 | met |
| $glbnet$rgmii_rxc[7]$TRELLIS_IO_IN | 125.00 | 172.74 | met |
| $glbnet$tx_clk | 125.00 | 179.24 | met |
| $glbnet$usb_clk$TRELLIS_IO_IN | 60.00 | 192.90 | met |

| Clock | Worst path logic (ns) | Routing (ns) | Routing share |
|---|---|---|---|
| core_clk | 3.37 | 12.98 | 79% |
| rgmii_rxc[0] | 1.54 | 4.75 | 76% |
| rgmii_rxc[1] | 1.63 | 4.75 | 74% |
| rgmii_rxc[2] | 1.08 | 5.23 | 83% |
| rgmii_rxc[3] | 1.90 | 3.86 | 67% |
| rgmii_rxc[4] | 1.90 | 3.92 | 67% |
| rgmii_rxc[5] | 1.90 | 4.62 | 71% |
| rgmii_rxc[6] | 1.33 | 3.96 | 75% |
| rgmii_rxc[7] | 1.50 | 4.29 | 74% |
| tx_clk | 1.29 | 4.29 | 77% |
| usb_clk | 1.92 | 3.27 | 63% |

Wirelength: 435,579 after placement (the placer's estimate), 971,856 routed wires.

| Cross-clock path (routed, not checked by nextpnr) | Max delay (ns) |
|---|---|
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[0]$TRELLIS_IO_IN | 1.74 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[1]$TRELLIS_IO_IN | 1.60 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[2]$TRELLIS_IO_IN | 1.96 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[3]$TRELLIS_IO_IN | 2.55 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[4]$TRELLIS_IO_IN | 1.83 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[5]$TRELLIS_IO_IN | 1.93 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[6]$TRELLIS_IO_IN | 1.84 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[7]$TRELLIS_IO_IN | 3.49 |
| posedge $glbnet$core_clk -> posedge $glbnet$tx_clk | 5.56 |
| posedge $glbnet$core_clk -> posedge $glbnet$usb_clk$TRELLIS_IO_IN | 2.88 |
| posedge $glbnet$rgmii_rxc[0]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.31 |
| posedge $glbnet$rgmii_rxc[1]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.35 |
| posedge $glbnet$rgmii_rxc[2]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.17 |
| posedge $glbnet$rgmii_rxc[3]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.36 |
| posedge $glbnet$rgmii_rxc[4]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.34 |
| posedge $glbnet$rgmii_rxc[5]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.30 |
| posedge $glbnet$rgmii_rxc[6]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.17 |
| posedge $glbnet$rgmii_rxc[7]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.30 |
| posedge $glbnet$tx_clk -> posedge $glbnet$core_clk | 3.91 |
| posedge $glbnet$usb_clk$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 2.07 |

Hold: nextpnr's hold analysis reported no violation within any clock or between related clocks.

- FAIL: $glbnet$core_clk at 61.14 MHz misses 62.5 MHz

1 failed
