date,level,stage,wns_ps,tns_ps,hold_wns_ps,overflow,drc,area_um2,run
2026-12-24,dde_top,place,18.8,0.0,-1.6,,,149109,top-floorplan
2026-12-24,dde_top,global_route,,,,368,,149109,top-crossing
2026-12-24,dde_top,cts,-31.2,-1861.1,10.3,,,,top-clock-route
2026-12-24,dde_top,route,-375.4,-48754.5,-9.7,,0,,top-clock-route
2026-12-24,dde_bank,signoff,83.1,0.0,12.2,,0,33485,bank-signoff
2026-12-24,dde_bank,signoff,46.6,0.0,10.2,,0,33485,bank-signoff
2026-12-24,dde_verify,signoff,105.2,0.0,9.7,,0,9899,verify-signoff
2026-12-24,dde_verify,signoff,25.5,0.0,9.6,,0,9899,verify-signoff
2026-12-24,dde_top,route,-430.7,-44402.9,,,153,,top-route
2026-12-24,dde_top,final,22.3,0.0,14.8,,0,,top-route
2026-12-24,dde_top,final,12.6,0.0,13.0,,0,,top-signoff
2026-12-24,dde_top,signoff,9.6,0.0,9.1,,,311560,top-signoff
2026-12-24,dde_bank,signoff,46.6,0.0,10.2,,0,33485,bank-signoff
2026-12-25,dde_bank,eco,43.7,0.0,12.8,1,0,33485,release-1.0-signoff
2026-12-25,dde_verify,eco,39.6,0.0,9.3,28,0,10465,release-1.0-signoff
2026-12-25,dde_top,eco,3.6,0.0,8.5,13,0,311560,release-1.0-signoff
2026-12-25,dde_bank,eco,43.7,0.0,12.8,1,0,33485,release-1.0-release
2026-12-25,dde_verify,eco,39.6,0.0,9.3,28,0,10465,release-1.0-release
2026-12-25,dde_top,eco,3.6,0.0,8.5,13,0,311560,release-1.0-release
2026-12-25,dde_top,eco,44.9,0.0,10.0,238,0,311560,top-clock
2026-12-26,dde_bank,eco,43.7,0.0,12.8,1,0,33485,release-1.1-working
2026-12-26,dde_verify,eco,39.6,0.0,9.3,28,0,10465,release-1.1-working
2026-12-26,dde_top,eco,44.9,0.0,10.0,238,0,311560,release-1.1-working
2026-12-26,dde_bank,eco,43.7,0.0,12.8,1,0,33485,release-1.1-signoff
2026-12-26,dde_verify,eco,39.6,0.0,9.3,28,0,10465,release-1.1-signoff
2026-12-26,dde_top,eco,44.9,0.0,10.0,238,0,311560,release-1.1-signoff
2026-12-26,dde_bank,eco,43.7,0.0,12.8,1,0,33485,release-1.1-release
2026-12-26,dde_verify,eco,39.6,0.0,9.3,28,0,10465,release-1.1-release
2026-12-26,dde_top,eco,44.9,0.0,10.0,238,0,311560,release-1.1-release
2026-12-26,dde_top_eco,eco,44.9,0.0,10.0,238,0,311560,release-1.2-working
2026-12-26,dde_bank,eco,43.7,0.0,12.8,1,0,33485,release-1.2-signoff
2026-12-26,dde_verify,eco,39.6,0.0,9.3,28,0,10465,release-1.2-signoff
2026-12-26,dde_top_eco,eco,44.9,0.0,10.0,238,0,311560,release-1.2-signoff
2026-12-26,dde_bank,eco,43.7,0.0,12.8,1,0,33485,release-1.2-release
2026-12-26,dde_verify,eco,39.6,0.0,9.3,28,0,10465,release-1.2-release
2026-12-26,dde_top_eco,eco,44.9,0.0,10.0,238,0,311560,release-1.2-release
2026-12-26,dde_top,route,17.2,0.0,7.1,261,0,311560,top-corner
2026-12-26,dde_top,eco,31.7,0.0,11.1,2,0,311560,top-corner
2026-12-26,dde_top,route,27.0,0.0,-2.9,135,0,311560,top-corner
2026-12-26,dde_top,eco,53.2,0.0,10.9,13,0,311560,top-corner
2026-12-26,dde_top,route,32.4,0.0,-1.6,104,0,311560,top-corner
2026-12-26,dde_top,eco,43.3,0.0,10.3,1,0,311560,top-corner
2026-12-26,dde_bank,eco,72.3,0.0,11.1,287,0,33485,bank-clock
2026-12-26,dde_bank,eco,78.4,0.0,12.7,237,0,33485,bank-clock
2026-12-26,dde_top,eco,-24.5,-65.3,10.1,147,0,311560,release-2.0
2026-12-26,dde_top,eco,30.6,0.0,4.1,21,0,311560,release-2.0
2026-12-26,dde_top,eco,-32.4,-63.2,6.2,83,0,311560,release-2.0
2026-12-26,dde_top,eco,30.9,0.0,9.0,18,0,311560,budgets
2026-12-26,dde_top,eco,32.5,0.0,10.1,83,0,311560,budgets
2026-12-26,dde_bank,eco,72.0,0.0,13.8,297,0,33485,release-2.0
2026-12-26,dde_verify,eco,34.5,0.0,10.0,22,0,10465,release-2.0
2026-12-26,dde_top,eco,37.3,0.0,10.1,6,0,311560,release-2.0
2026-12-26,dde_top,eco,13.4,0.0,10.5,4,0,311560,budgets
2026-12-26,dde_top,eco,-31.3,,10.2,,,311560,budgets
2026-12-26,dde_top,eco,-70.8,,11.3,141,,311560,budgets
2026-12-26,dde_top,eco,-56.3,,10.9,112,,311560,budgets
2026-12-26,dde_top,eco,14.9,0.0,10.3,2,0,311560,budgets
2026-12-27,dde_verify,eco,38.6,0.0,9.9,,0,10465,release-2.1
2026-12-27,dde_top,eco,55.5,0.0,11.3,,0,311560,release-2.1
2026-12-27,dde_verify,eco,14.5,,10.0,,,10465,release-2.1
2026-12-27,dde_top,eco,56.1,0.0,11.3,,0,311560,release-2.1
2026-12-27,dde_top,eco,59.0,0.0,9.9,,0,311560,release-2.1
2026-12-27,dde_bank,signoff,72.1,0.0,13.3,,0,33485,release-2.1
2026-12-27,dde_verify,signoff,36.8,0.0,9.2,,0,10465,release-2.1
2026-12-27,dde_top,signoff,59.0,0.0,9.4,,0,311560,release-2.1
