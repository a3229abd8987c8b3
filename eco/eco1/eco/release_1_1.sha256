b3383bdbf5cfc719524202aedd01deaecbd765de3a39016f08052701ad5b344e  build/flow/pnr/results/asap7/rcmd/base/6_final.odb
10819e0ce1e84b62d71d854b196d81067a774ebb97e4e5604a716020805de9b3  build/grade_1100/flow/pnr/results/asap7/rcmd/base/6_final.odb
