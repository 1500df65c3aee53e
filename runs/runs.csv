run,stage reached,WNS ps,TNS ps,hold ps,overflow,DRC count,area um2,note
part-01,placement,10.8,0.0,-5.5,0.0985,,10940,"first full-size partition; SS, ideal clocks; die 163.6 x 109.1 um; utilization 63.4%; synthesis estimate WNS -44.7 ps, 36843 cells, 10055 flops"
top-01,placement,-748.8,-389324.8,-5.5,0.0985,,163364,"first full-size top with the partition from its placed views; SS, ideal clocks; die 1345.2 x 145.8 um; 90529 synthesized cells, 35360 flops; 16520 cells pushed into the south strip"
