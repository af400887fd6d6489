### switch image, seed 3

| Resource | Used | Available |
|---|---|---|
| TRELLIS_COMB | 67499 | 83640 |
| TRELLIS_FF | 34210 | 83640 |
| TRELLIS_RAMW | 312 | 10455 |
| DP16KD | 184 | 208 |
| DCCA | 12 | 56 |
| EHXPLLL | 1 | 4 |
| TRELLIS_IO | 122 | 365 |
| IOLOGIC | 88 | 224 |
| MULT18X18D | 0 | 156 |

| Clock | Constraint (MHz) | Achieved (MHz) | Result |
|---|---|---|---|
| $glbnet$core_clk | 62.50 | 53.94 | MISSED |
| $glbnet$rgmii_rxc[0]$TRELLIS_IO_IN | 125.00 | 184.67 | met |
| $glbnet$rgmii_rxc[1]$TRELLIS_IO_IN | 125.00 | 199.64 | met |
| $glbnet$rgmii_rxc[2]$TRELLIS_IO_IN | 125.00 | 180.02 | met |
| $glbnet$rgmii_rxc[3]$TRELLIS_IO_IN | 125.00 | 208.59 | met |
| $glbnet$rgmii_rxc[4]$TRELLIS_IO_IN | 125.00 | 194.78 | met |
| $glbnet$rgmii_rxc[5]$TRELLIS_IO_IN | 125.00 | 184.20 | met |
| $glbnet$rgmii_rxc[6]$TRELLIS_IO_IN | 125.00 | 181.26 | met |
| $glbnet$rgmii_rxc[7]$TRELLIS_IO_IN | 125.00 | 181.82 | met |
| $glbnet$tx_clk | 125.00 | 170.68 | met |
| $glbnet$usb_clk$TRELLIS_IO_IN | 60.00 | 132.93 | met |

| Clock | Worst path logic (ns) | Routing (ns) | Routing share |
|---|---|---|---|
| core_clk | 7.96 | 10.58 | 57% |
| rgmii_rxc[0] | 1.29 | 4.12 | 76% |
| rgmii_rxc[1] | 1.90 | 3.11 | 62% |
| rgmii_rxc[2] | 1.90 | 3.66 | 66% |
| rgmii_rxc[3] | 1.90 | 2.90 | 60% |
| rgmii_rxc[4] | 1.83 | 3.30 | 64% |
| rgmii_rxc[5] | 1.90 | 3.53 | 65% |
| rgmii_rxc[6] | 1.83 | 3.68 | 67% |
| rgmii_rxc[7] | 1.90 | 3.60 | 65% |
| tx_clk | 0.46 | 5.40 | 92% |
| usb_clk | 2.33 | 5.19 | 69% |

| Cross-clock path (routed, not checked by nextpnr) | Max delay (ns) |
|---|---|
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[0]$TRELLIS_IO_IN | 1.81 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[1]$TRELLIS_IO_IN | 1.33 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[2]$TRELLIS_IO_IN | 2.82 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[3]$TRELLIS_IO_IN | 3.12 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[4]$TRELLIS_IO_IN | 2.23 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[5]$TRELLIS_IO_IN | 1.66 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[6]$TRELLIS_IO_IN | 1.59 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[7]$TRELLIS_IO_IN | 4.34 |
| posedge $glbnet$core_clk -> posedge $glbnet$tx_clk | 4.59 |
| posedge $glbnet$core_clk -> posedge $glbnet$usb_clk$TRELLIS_IO_IN | 3.99 |
| posedge $glbnet$rgmii_rxc[0]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.66 |
| posedge $glbnet$rgmii_rxc[1]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.30 |
| posedge $glbnet$rgmii_rxc[2]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 2.29 |
| posedge $glbnet$rgmii_rxc[3]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.60 |
| posedge $glbnet$rgmii_rxc[4]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.31 |
| posedge $glbnet$rgmii_rxc[5]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.28 |
| posedge $glbnet$rgmii_rxc[6]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.65 |
| posedge $glbnet$rgmii_rxc[7]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.29 |
| posedge $glbnet$tx_clk -> posedge $glbnet$core_clk | 3.95 |
| posedge $glbnet$usb_clk$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 3.61 |

Hold: nextpnr's hold analysis reported no violation within any clock or between related clocks.

- FAIL: $glbnet$core_clk at 53.94 MHz misses 62.5 MHz

1 failed
