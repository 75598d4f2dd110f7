.. Written by flow/mask_list.py in the record run at commit 8e11c77 (the hand-off set's mask_list.rst); not edited but for this line.

Revision 3 mask list
====================

build/pnr/final.gds against build/revision3/pnr/final.gds, top cell moraine_fmt, compared layer by layer by an XOR of the flattened top cell in 250 um tiles. Shape counts are flat. Texts are compared by position.

Masks that change: Metal1, Metal2, Metal3, Metal4, Metal5, Via1, Via2, Via3, Via4.

======  ===================  =======  =============  ============  ============  ==============  =========
Layer   Name                 Class    Shapes before  Shapes after  XOR polygons  XOR area (um2)  Result
======  ===================  =======  =============  ============  ============  ==============  =========
1/0     Activ.drawing        base     4127586        4127586       0             0.000           unchanged
5/0     GatPoly.drawing      base     3187967        3187967       0             0.000           unchanged
6/0     Cont.drawing         base     8530537        8530537       0             0.000           unchanged
8/0     Metal1.drawing       metal    6613666        6613700       84            57.523          changed
8/2     Metal1.pin           metal    620937         620937        0             0.000           unchanged
8/25    Metal1.text          metal    431229         431229        0             0.000           unchanged
8/29    Metal1.res           metal    163            163           0             0.000           unchanged
10/0    Metal2.drawing       metal    3100746        3100844       236           215.547         changed
10/2    Metal2.pin           metal    2577602        2577602       0             0.000           unchanged
10/25   Metal2.text          metal    1654098        1654098       0             0.000           unchanged
10/29   Metal2.res           metal    458888         458888        0             0.000           unchanged
14/0    pSD.drawing          base     875933         875933        0             0.000           unchanged
16/0    DigiBnd.drawing      base     279550         279550        0             0.000           unchanged
19/0    Via1.drawing         metal    2537213        2537235       91            3.105           changed
25/0    SRAM.drawing         base     253152         253152        0             0.000           unchanged
29/0    Via2.drawing         metal    1257386        1257429       252           9.061           changed
30/0    Metal3.drawing       metal    1267981        1268135       147           395.098         changed
30/2    Metal3.pin           metal    1227726        1227726       0             0.000           unchanged
30/25   Metal3.text          metal    728622         728622        0             0.000           unchanged
30/29   Metal3.res           metal    232448         232448        0             0.000           unchanged
31/0    NWell.drawing        base     659405         659405        0             0.000           unchanged
49/0    Via3.drawing         metal    656601         656657        78            2.816           changed
50/0    Metal4.drawing       metal    166224         166374        62            114.903         changed
50/2    Metal4.pin           metal    1528           1528          0             0.000           unchanged
50/25   Metal4.text          metal    1528           1528          0             0.000           unchanged
63/0    TEXT.drawing         marking  2736950        2736950       0             0.000           unchanged
66/0    Via4.drawing         metal    276251         276290        39            1.408           changed
67/0    Metal5.drawing       metal    56335          56405         21            186.720         changed
125/0   TopVia1.drawing      metal    36432          36432         0             0.000           unchanged
126/0   TopMetal1.drawing    metal    12536          12536         0             0.000           unchanged
126/2   TopMetal1.pin        metal    294            294           0             0.000           unchanged
126/25  TopMetal1.text       metal    2              2             0             0.000           unchanged
189/4   prBoundary.boundary  marking  152725         152725        0             0.000           unchanged
======  ===================  =======  =============  ============  ============  ==============  =========
