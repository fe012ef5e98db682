# ============================================================================
# txlin_eco1_frozen.toml  Frozen table of release 1.1 (generated)
# ============================================================================

# Written by eco/frozen_table.py from the patch of the eco1 stage, which
# fails when this file differs from the one it writes.

[frozen]
start  = "build/txlin/final/txlin.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "release 1.1 is a functional ECO on the routed database of release 1.0"

[[frozen.except]]
names  = [
    'u_ring_node.held_slope*0*_reg',
    'u_ring_node.held_slope*1*_reg',
    'u_ring_node.held_slope*10*_reg',
    'u_ring_node.held_slope*2*_reg',
    'u_ring_node.held_slope*3*_reg',
    'u_ring_node.held_slope*4*_reg',
    'u_ring_node.held_slope*5*_reg',
    'u_ring_node.held_slope*6*_reg',
    'u_ring_node.held_slope*7*_reg',
    'u_ring_node.held_slope*8*_reg',
    'u_ring_node.held_slope*9*_reg',
  ]
reason = "new held slope registers of the ring node, scan flops on the nearest clk_ring leaves"

[[frozen.except]]
names  = [
    'eco1_110688',
    'eco1_110696',
    'eco1_110697',
    'eco1_110698',
    'eco1_110699',
    'eco1_110700',
    'eco1_110701',
    'eco1_110702',
    'eco1_110868',
    'eco1_110869',
    'eco1_110875',
    'eco1_110880',
    'eco1_110883',
    'eco1_110890',
    'eco1_110899',
    'eco1_110900',
    'eco1_110901',
    'eco1_110904',
    'eco1_110911',
    'eco1_110912',
    'eco1_110949',
    'eco1_110951',
    'eco1_110952',
    'eco1_110984',
    'eco1_110991',
    'eco1_110994',
    'eco1_110997',
    'eco1_110998',
    'eco1_110999',
    'eco1_111000',
    'eco1_111001',
    'eco1_111002',
    'eco1_111003',
    'eco1_111005',
    'eco1_111006',
    'eco1_111007',
    'eco1_111008',
    'eco1_111010',
    'eco1_111011',
    'eco1_111013',
    'eco1_111014',
    'eco1_111015',
    'eco1_111019',
    'eco1_111020',
    'eco1_111023',
    'eco1_111024',
    'eco1_111026',
    'eco1_111027',
    'eco1_111028',
    'eco1_111062',
    'eco1_111064',
    'eco1_111065',
    'eco1_111066',
    'eco1_111068',
    'eco1_111070',
    'eco1_111071',
    'eco1_111075',
    'eco1_111076',
    'eco1_111083',
    'eco1_111112',
    'eco1_111113',
    'eco1_111115',
    'eco1_111116',
    'eco1_111117',
    'eco1_111120',
    'eco1_111121',
    'eco1_111124',
    'eco1_111125',
    'eco1_111127',
    'eco1_111128',
    'eco1_111156',
    'eco1_111184',
    'eco1_111187',
    'eco1_111188',
    'eco1_111189',
    'eco1_111192',
    'eco1_111193',
    'eco1_111195',
    'eco1_111196',
    'eco1_111230',
    'eco1_111232',
    'eco1_111233',
    'eco1_111235',
    'eco1_111237',
    'eco1_111238',
    'eco1_111239',
    'eco1_111240',
    'eco1_111241',
    'eco1_111244',
    'eco1_111245',
    'eco1_111246',
    'eco1_111247',
    'eco1_111248',
    'eco1_111249',
    'eco1_111250',
    'eco1_111251',
    'eco1_111279',
    'eco1_111312',
    'eco1_111313',
    'eco1_111316',
    'eco1_111317',
    'eco1_111318',
    'eco1_111319',
    'eco1_111320',
    'eco1_111321',
    'eco1_111358',
    'eco1_111359',
    'eco1_111360',
    'eco1_111361',
    'eco1_111363',
    'eco1_111366',
    'eco1_111367',
    'eco1_111368',
    'eco1_111396',
    'eco1_111428',
    'eco1_111431',
    'eco1_111432',
    'eco1_111436',
    'eco1_111437',
    'eco1_111441',
    'eco1_111442',
    'eco1_111446',
    'eco1_111447',
    'eco1_111451',
    'eco1_111452',
    'eco1_111811',
    'eco1_111812',
    'eco1_111813',
    'eco1_111814',
    'eco1_111815',
    'eco1_111816',
    'eco1_111818',
    'eco1_111819',
    'eco1_111820',
    'eco1_111821',
    'eco1_111822',
    'eco1_111823',
    'eco1_111824',
    'eco1_111825',
    'eco1_111826',
    'eco1_111827',
    'eco1_111828',
    'eco1_111829',
    'eco1_111830',
    'eco1_111831',
    'eco1_111832',
    'eco1_111833',
    'eco1_111834',
    'eco1_111835',
    'eco1_111836',
    'eco1_111837',
    'eco1_111838',
    'eco1_111839',
    'eco1_111840',
    'eco1_111841',
    'eco1_111842',
    'eco1_111843',
    'eco1_111844',
    'eco1_111845',
    'eco1_111846',
    'eco1_111847',
    'eco1_111848',
    'eco1_111849',
    'eco1_111850',
    'eco1_111851',
    'hold1192311923',
  ]
reason = "gates copied from the patched netlist's cones and hold buffers of the new endpoints"

[[frozen.except]]
names  = [
    '_111787_',
    '_111795_',
    '_111802_',
    '_111803_',
    '_111810_',
    '_111811_',
    '_111821_',
    '_111822_',
    '_111823_',
    '_111824_',
    '_111825_',
    '_111869_',
    '_111870_',
    '_111871_',
    '_111873_',
    '_111874_',
    '_111882_',
    '_111884_',
    '_111888_',
    '_111889_',
    '_111891_',
    '_111892_',
    '_111893_',
    '_111920_',
    '_111922_',
    '_111924_',
    '_111929_',
    '_111930_',
    '_111932_',
    '_111935_',
    '_111936_',
    '_111937_',
    '_111938_',
    '_111967_',
    '_111974_',
    '_111975_',
    '_111976_',
    '_111980_',
    '_111981_',
    '_112009_',
    '_112043_',
    '_112045_',
    '_112046_',
    '_112047_',
    '_112049_',
    '_112053_',
    '_112056_',
    '_112057_',
    '_112058_',
    '_112059_',
    '_112090_',
    '_112091_',
    '_112094_',
    '_112098_',
    '_112099_',
    '_112102_',
    '_112103_',
    '_112104_',
    '_112107_',
    '_112109_',
    '_112110_',
    '_112111_',
    '_112139_',
    '_112168_',
    '_112170_',
    '_112173_',
    '_112176_',
    '_112177_',
    '_112178_',
    '_112209_',
    '_112210_',
    '_112212_',
    '_112215_',
    '_112216_',
    '_112217_',
    '_112218_',
    '_112256_',
    '_112257_',
    '_112288_',
    '_112291_',
    '_112292_',
    '_112293_',
    '_112298_',
    '_112299_',
    '_112327_',
    '_112332_',
    '_112333_',
    '_112338_',
    '_112339_',
    '_112344_',
    '_112345_',
    '_112349_',
    '_112350_',
  ]
reason = "gates of the old cones that the patch leaves without a load, swept"

[[frozen.except]]
names  = [
    'ECO1_FILL_*',
    'FILLER_241_1799',
    'FILLER_241_1821',
    'FILLER_244_1958',
    'FILLER_247_1939',
    'FILLER_247_1945',
    'FILLER_248_1603',
    'FILLER_248_1625',
    'FILLER_248_1639',
    'FILLER_248_1742',
    'FILLER_248_1979',
    'FILLER_249_1531',
    'FILLER_249_1583',
    'FILLER_249_1605',
    'FILLER_249_1668',
    'FILLER_249_1690',
    'FILLER_249_1949',
    'FILLER_250_1455',
    'FILLER_250_1477',
    'FILLER_250_1491',
    'FILLER_251_1435',
    'FILLER_251_1457',
    'FILLER_251_1691',
    'FILLER_252_1651',
    'FILLER_253_1694',
    'FILLER_253_1930',
    'FILLER_253_1993',
    'FILLER_254_1565',
    'FILLER_254_1575',
    'FILLER_254_1577',
    'FILLER_254_1591',
    'FILLER_254_1612',
    'FILLER_254_1623',
    'FILLER_254_1633',
    'FILLER_254_1635',
    'FILLER_254_1643',
    'FILLER_255_1995',
    'FILLER_256_1540',
    'FILLER_256_1685',
    'FILLER_256_1691',
    'FILLER_256_1711',
    'FILLER_256_1725',
    'FILLER_256_1729',
    'FILLER_256_1743',
    'FILLER_256_1757',
    'FILLER_256_1774',
    'FILLER_256_1784',
    'FILLER_256_1786',
    'FILLER_256_1797',
    'FILLER_257_1438',
    'FILLER_257_1643',
    'FILLER_257_1657',
    'FILLER_257_1683',
    'FILLER_257_1689',
    'FILLER_257_1691',
    'FILLER_257_1775',
    'FILLER_257_1785',
    'FILLER_257_1787',
    'FILLER_257_1798',
    'FILLER_257_1850',
    'FILLER_257_1864',
    'FILLER_257_1925',
    'FILLER_258_1471',
    'FILLER_258_1493',
    'FILLER_258_1645',
    'FILLER_258_1657',
    'FILLER_258_1659',
    'FILLER_258_1678',
    'FILLER_258_1772',
    'FILLER_258_1911',
    'FILLER_259_1476',
    'FILLER_259_1498',
    'FILLER_259_1547',
    'FILLER_259_1561',
    'FILLER_259_1647',
    'FILLER_259_1653',
    'FILLER_259_1655',
    'FILLER_259_1666',
    'FILLER_259_1668',
    'FILLER_259_1683',
    'FILLER_260_1607',
    'FILLER_260_1646',
    'FILLER_260_1652',
    'FILLER_260_1654',
    'FILLER_260_1669',
    'FILLER_260_1675',
    'FILLER_260_1690',
    'FILLER_260_1712',
    'FILLER_260_1742',
    'FILLER_260_1752',
    'FILLER_260_1760',
    'FILLER_261_1517',
    'FILLER_261_1527',
    'FILLER_261_1605',
    'FILLER_261_1627',
    'FILLER_261_1646',
    'FILLER_261_1652',
    'FILLER_261_1659',
    'FILLER_261_1681',
    'FILLER_261_1704',
    'FILLER_261_1718',
    'FILLER_261_1740',
    'FILLER_261_1766',
    'FILLER_261_1785',
    'FILLER_262_1589',
    'FILLER_262_1622',
    'FILLER_262_1628',
    'FILLER_262_1630',
    'FILLER_262_1647',
    'FILLER_262_1668',
    'FILLER_262_1709',
    'FILLER_262_1723',
    'FILLER_263_1572',
    'FILLER_263_1625',
    'FILLER_263_1631',
    'FILLER_263_1659',
    'FILLER_263_1661',
    'FILLER_263_1679',
    'FILLER_263_1683',
    'FILLER_263_1690',
    'FILLER_263_1696',
    'FILLER_263_1704',
    'FILLER_263_1744',
    'FILLER_263_1754',
    'FILLER_263_1777',
    'FILLER_263_1808',
    'FILLER_263_1844',
    'FILLER_264_1558',
    'FILLER_264_1580',
    'FILLER_264_1977',
    'FILLER_265_1531',
    'FILLER_266_1883',
    'FILLER_267_1741',
    'FILLER_267_1755',
    'FILLER_268_1474',
    'FILLER_268_1488',
    'FILLER_268_1604',
    'FILLER_268_1626',
    'FILLER_268_1678',
    'FILLER_268_1700',
    'FILLER_268_1738',
    'FILLER_268_1787',
    'FILLER_268_1809',
    'FILLER_269_1470',
    'FILLER_269_1692',
    'FILLER_269_1706',
    'FILLER_269_1761',
    'FILLER_269_1771',
    'FILLER_269_1785',
    'FILLER_269_1795',
    'FILLER_269_1804',
    'FILLER_270_1671',
    'FILLER_270_1753',
    'FILLER_270_1755',
    'FILLER_270_1788',
    'FILLER_271_1617',
    'FILLER_271_1631',
    'FILLER_271_1792',
    'FILLER_272_1556',
    'FILLER_272_1622',
    'FILLER_272_1636',
    'FILLER_272_1716',
    'FILLER_272_1733',
    'FILLER_272_1755',
    'FILLER_272_1784',
    'FILLER_273_1615',
    'FILLER_273_1621',
    'FILLER_273_1790',
    'FILLER_273_1796',
    'FILLER_273_1804',
    'FILLER_274_1762',
    'FILLER_275_1752',
    'FILLER_276_1695',
    'FILLER_276_1710',
    'FILLER_276_1732',
    'FILLER_277_1767',
    'FILLER_277_1781',
    'FILLER_277_1783',
    'FILLER_277_1806',
    'FILLER_278_1765',
    'FILLER_279_1648',
    'FILLER_279_1670',
    'FILLER_283_1646',
    'FILLER_283_1660',
    'FILLER_283_1673',
    'FILLER_288_1632',
    'FILLER_288_1646',
    'FILLER_291_1611',
    'FILLER_291_1621',
    'FILLER_291_1623',
    'FILLER_299_1707',
    'FILLER_304_1721',
    'FILLER_304_1743',
  ]
reason = "filler taken out where new cells stand, and the filler of the gaps left beside them"
