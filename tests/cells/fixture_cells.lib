/* ---------------------------------------------------------------------------
 * fixture_cells.lib : functions of the hand-written test cells
 * --------------------------------------------------------------------------- */

library ("fixture_cells") {
    cell ("fixture_and4s_1") {
        pin ("A") { direction : "input"; }
        pin ("B") { direction : "input"; }
        pin ("C") { direction : "input"; }
        pin ("D") { direction : "input"; }
        pin ("X") {
            direction : "output";
            function : "(A&B&C&D)";
        }
    }
    cell ("fixture_nand3f_1") {
        pin ("A") { direction : "input"; }
        pin ("B") { direction : "input"; }
        pin ("C") { direction : "input"; }
        pin ("Y") {
            direction : "output";
            function : "!(A&B&C)";
        }
    }
    cell ("fixture_pg_1") {
        pin ("A") { direction : "input"; }
        pin ("B") { direction : "input"; }
        pin ("G") {
            direction : "output";
            function : "A B";
        }
        pin ("P") {
            direction : "output";
            function : "(A*B')+(A'*B)";
        }
    }
}
