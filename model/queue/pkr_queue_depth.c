#include <stdint.h>
#include <stdio.h>
#include <stdlib.h>
#include <string.h>

#define CORS 4
#define BANKS 8
#define HALF_COLUMNS 64
#define HALF_WORDS 16
#define PASS_WORDS 32
#define MAX_SLOTS 128
#define TOKENS 66                 // header, 64 data beats, CRC
#define MAX_DELAY 15
#define MAX_ENTRIES 14            // counts are kept in four bits

enum mutant { MUTANT_NONE, MUTANT_RESERVE_ALL, MUTANT_BANK_2_TAKEN };

struct state {
  int slot;                       // next window slot of the pass
  int history;                    // bit j set when a slot was formed j cycles ago
  int token;                      // next uplink token of the row
  int count[CORS];
};

struct node {
  uint64_t key;
  uint32_t parent;
  uint8_t move;                   // bit 0 read, bit 1 window slot
};

struct result {
  int deepest, queue, cycle, levels;
  size_t states;
  int overflow;
  uint32_t last;
  uint8_t last_move;
};

static int lanes = 3;
static int entries = 8;
static enum mutant mutant = MUTANT_NONE;
static int gaps = 1;
static int writes = 2;
static int delay[CORS];
static int history_mask;

// PASS ORDER
static int slots_per_pass;
static int slot_words[MAX_SLOTS];
static int slot_first_word[MAX_SLOTS];
static int pass_word[PASS_WORDS];

static void build_pass(void)
{
  int half_slots = (HALF_COLUMNS + lanes - 1) / lanes;
  int words = 0;

  slots_per_pass = 2 * half_slots;
  for (int slot = 0; slot < slots_per_pass; slot++) {
    int first = slot / 2 * lanes + 1;
    int last = first + lanes - 1;

    // Window slots take columns iL+1 to iL+L, column 64 standing for the half's first one
    slot_first_word[slot] = words;
    for (int word = 1; word < HALF_WORDS; word++) {
      if (4 * word + 3 >= first && 4 * word + 3 <= last)
        pass_word[words++] = word;
    }
    if (HALF_COLUMNS >= first && HALF_COLUMNS <= last)
      pass_word[words++] = 0;
    slot_words[slot] = words - slot_first_word[slot];
  }
}

// STATE KEY
static uint64_t pack(const struct state *s)
{
  uint64_t key = (uint64_t)s->slot | (uint64_t)s->token << 7 | (uint64_t)s->history << 14;

  for (int k = 0; k < CORS; k++)
    key |= (uint64_t)s->count[k] << (30 + 4 * k);
  return key;
}

static void unpack(uint64_t key, struct state *s)
{
  s->slot = key & 127;
  s->token = key >> 7 & 127;
  s->history = key >> 14 & 0xffff;
  for (int k = 0; k < CORS; k++)
    s->count[k] = key >> (30 + 4 * k) & 15;
}

// ONE CYCLE
// Fills the occupancy of every queue (held words and this cycle's pushes, as the RTL's
// queue_room assertion counts them) and returns the largest.
static int step(const struct state *now, int slot_in, int read, struct state *next, int *occupancy)
{
  int first_valid[CORS], second_valid[CORS], first_bank[CORS], second_bank[CORS];
  int first_request[CORS], first_grant[CORS], second_request[CORS], second_grant[CORS];
  int beats[CORS][CORS];
  int read_banks = 0, first_taken = 0, deepest = 0;

  // Queue heads
  for (int k = 0; k < CORS; k++) {
    int pending = __builtin_popcount(now->history & ((2 << delay[k]) - 1));
    int boundary = (now->slot - pending + slots_per_pass) % slots_per_pass;
    int arriving = now->history >> delay[k] & 1;
    int end = slot_first_word[boundary];

    occupancy[k] = now->count[k] + (arriving ? slot_words[boundary] : 0);
    first_valid[k] = now->count[k] >= 1;
    second_valid[k] = now->count[k] >= 2;
    first_bank[k] = (pass_word[(end - now->count[k] + 2 * PASS_WORDS) % PASS_WORDS] + 2 * k) % BANKS;
    second_bank[k] = (pass_word[(end - now->count[k] + 1 + 2 * PASS_WORDS) % PASS_WORDS] + 2 * k) % BANKS;
    if (occupancy[k] > deepest)
      deepest = occupancy[k];
  }

  // Read reservation
  // Header and CRC tokens wrap to beats 63 and 0, as in the RTL, which only the mutant sees.
  if (read) {
    int beat = (now->token - 1) & 63;
    int pair = ((beat & 3) + (beat >> 4)) & 3;
    int data = now->token >= 1 && now->token <= 64;

    if (data || mutant == MUTANT_RESERVE_ALL)
      read_banks = 3 << (2 * pair);
  }

  // Priority
  for (int k = 0; k < CORS; k++) {
    for (int j = 0; j < CORS; j++)
      beats[k][j] = k < j ? now->count[k] >= now->count[j] : k > j ? now->count[k] > now->count[j] : 0;
  }

  // First words
  for (int k = 0; k < CORS; k++)
    first_request[k] = first_valid[k] && !(read_banks >> first_bank[k] & 1);
  for (int k = 0; k < CORS; k++) {
    first_grant[k] = first_request[k];
    for (int j = 0; j < CORS; j++) {
      if (beats[j][k] && first_request[j] && first_bank[j] == first_bank[k])
        first_grant[k] = 0;
    }
    if (first_grant[k])
      first_taken |= 1 << first_bank[k];
  }
  if (mutant == MUTANT_BANK_2_TAKEN)
    first_taken |= 1 << 2;

  // Second words
  for (int k = 0; k < CORS; k++) {
    second_request[k] = writes == 2 && first_grant[k] && second_valid[k]
                        && (second_bank[k] & 1) != (first_bank[k] & 1)
                        && !(read_banks >> second_bank[k] & 1)
                        && !(first_taken >> second_bank[k] & 1);
  }
  for (int k = 0; k < CORS; k++) {
    second_grant[k] = second_request[k];
    for (int j = 0; j < CORS; j++) {
      if (beats[j][k] && second_request[j] && second_bank[j] == second_bank[k])
        second_grant[k] = 0;
    }
  }

  // Next state
  next->slot = (now->slot + slot_in) % slots_per_pass;
  next->history = (now->history << 1 | slot_in) & history_mask;
  next->token = (now->token + read) % TOKENS;
  for (int k = 0; k < CORS; k++)
    next->count[k] = occupancy[k] - first_grant[k] - second_grant[k];
  return deepest;
}

// VISITED STATES
static struct node *nodes;
static size_t node_count, node_room;
static uint32_t *table;
static size_t table_size;

static uint64_t hash(uint64_t key)
{
  key ^= key >> 33;
  key *= 0xff51afd7ed558ccdULL;
  key ^= key >> 33;
  key *= 0xc4ceb9fe1a85ec53ULL;
  return key ^ key >> 33;
}

static void *allocate(void *old, size_t bytes)
{
  void *block = realloc(old, bytes);

  if (!block) {
    fprintf(stderr, "pkr_queue_depth: out of memory at %zu states\n", node_count);
    exit(2);
  }
  return block;
}

static void grow_table(void)
{
  table_size = table_size ? 2 * table_size : 1 << 16;
  free(table);
  table = calloc(table_size, sizeof *table);
  if (!table) {
    fprintf(stderr, "pkr_queue_depth: out of memory at %zu states\n", node_count);
    exit(2);
  }
  for (size_t i = 0; i < node_count; i++) {
    size_t slot = hash(nodes[i].key) & (table_size - 1);
    while (table[slot])
      slot = (slot + 1) & (table_size - 1);
    table[slot] = i + 1;
  }
}

// Adds the state unless it was seen, and returns whether it was new.
static int visit(uint64_t key, uint32_t parent, int move)
{
  size_t slot;

  if (2 * (node_count + 1) > table_size)
    grow_table();
  slot = hash(key) & (table_size - 1);
  while (table[slot]) {
    if (nodes[table[slot] - 1].key == key)
      return 0;
    slot = (slot + 1) & (table_size - 1);
  }
  if (node_count == node_room) {
    node_room = node_room ? 2 * node_room : 1 << 16;
    nodes = allocate(nodes, node_room * sizeof *nodes);
  }
  nodes[node_count] = (struct node){key, parent, (uint8_t)move};
  table[slot] = ++node_count;
  return 1;
}

// SEARCH
// Breadth first from the reset state: empty queues, the first slot of a pass, the first
// row's header token and no slot in flight. Every cycle may form a window slot or not and
// may issue the next uplink token or not.
static void search(struct result *result)
{
  struct state reset = {0};
  size_t level_start = 0;
  int widest = 0;

  for (int k = 0; k < CORS; k++) {
    if (delay[k] > widest)
      widest = delay[k];
  }
  history_mask = (2 << widest) - 1;

  node_count = 0;
  memset(table, 0, table_size * sizeof *table);
  memset(result, 0, sizeof *result);
  visit(pack(&reset), UINT32_MAX, 0);

  for (int level = 0; level_start < node_count; level++) {
    size_t level_end = node_count;

    for (size_t i = level_start; i < level_end; i++) {
      struct state now, next;

      unpack(nodes[i].key, &now);
      for (int move = gaps ? 0 : 2; move < 4; move++) {
        int occupancy[CORS];
        int deepest = step(&now, move >> 1, move & 1, &next, occupancy);

        if (deepest > result->deepest) {
          result->deepest = deepest;
          result->cycle = level + 1;
          for (int k = CORS - 1; k >= 0; k--) {
            if (occupancy[k] == deepest)
              result->queue = k;
          }
        }
        if (deepest > entries) {
          result->overflow = 1;
          result->last = i;
          result->last_move = move;
          result->states = node_count;
          return;
        }
        visit(pack(&next), i, move);
      }
    }
    level_start = level_end;
    result->levels = level;
  }
  result->states = node_count;
}

// TRACE
static void print_trace(const struct result *result)
{
  int cycles = result->cycle;
  uint8_t *moves = allocate(NULL, cycles);
  char *formed = allocate(NULL, cycles + 1);
  char *read = allocate(NULL, cycles + 1);
  struct state now = {0};
  uint32_t at = result->last;

  moves[cycles - 1] = result->last_move;
  for (int cycle = cycles - 2; cycle >= 0; cycle--) {
    moves[cycle] = nodes[at].move;
    at = nodes[at].parent;
  }

  for (int cycle = 0; cycle < cycles; cycle++) {
    formed[cycle] = '0' + (moves[cycle] >> 1);
    read[cycle] = '0' + (moves[cycle] & 1);
  }
  formed[cycles] = read[cycles] = '\0';
  printf("  window slots %s\n", formed);
  printf("  uplink reads %s\n", read);

  printf("  cycle  slot  token  occupancy\n");
  for (int cycle = 0; cycle < cycles; cycle++) {
    struct state next;
    int occupancy[CORS];

    step(&now, moves[cycle] >> 1, moves[cycle] & 1, &next, occupancy);
    printf("  %5d  %4d  %5d  %d %d %d %d\n", cycle + 1, now.slot, now.token,
           occupancy[0], occupancy[1], occupancy[2], occupancy[3]);
    now = next;
  }
  free(moves);
  free(formed);
  free(read);
}

// OPTIONS
static void usage(void)
{
  fprintf(stderr, "usage: pkr_queue_depth [--delays D0,D1,D2,D3 | --spread S] [--lanes L]"
                  " [--depth N] [--writes 1|2] [--gaps 0|1]"
                  " [--mutant reserve-all|bank-2-taken]\n");
  exit(2);
}

static int number(const char *text, int low, int high)
{
  char *end;
  long value = strtol(text, &end, 10);

  if (end == text || *end || value < low || value > high)
    usage();
  return (int)value;
}

static void parse_delays(const char *text, int *list)
{
  char copy[64], *field, *rest;
  int k = 0;

  if (strlen(text) >= sizeof copy)
    usage();
  strcpy(copy, text);
  for (field = strtok_r(copy, ",", &rest); field; field = strtok_r(NULL, ",", &rest)) {
    if (k == CORS)
      usage();
    list[k++] = number(field, 0, MAX_DELAY);
  }
  if (k != CORS)
    usage();
}

int main(int argc, char **argv)
{
  int given[CORS], have_delays = 0, spread = 3;
  int sets = 0, overflows = 0;
  struct result worst = {0};
  int worst_delay[CORS] = {0};

  for (int i = 1; i < argc; i++) {
    if (i + 1 == argc)
      usage();
    if (!strcmp(argv[i], "--delays")) {
      parse_delays(argv[++i], given);
      have_delays = 1;
    } else if (!strcmp(argv[i], "--spread")) {
      spread = number(argv[++i], 0, MAX_DELAY);
    } else if (!strcmp(argv[i], "--lanes")) {
      lanes = number(argv[++i], 1, 3);
    } else if (!strcmp(argv[i], "--depth")) {
      entries = number(argv[++i], 2, MAX_ENTRIES);
    } else if (!strcmp(argv[i], "--writes")) {
      writes = number(argv[++i], 1, 2);
    } else if (!strcmp(argv[i], "--gaps")) {
      gaps = number(argv[++i], 0, 1);
    } else if (!strcmp(argv[i], "--mutant")) {
      i++;
      if (!strcmp(argv[i], "reserve-all"))
        mutant = MUTANT_RESERVE_ALL;
      else if (!strcmp(argv[i], "bank-2-taken"))
        mutant = MUTANT_BANK_2_TAKEN;
      else
        usage();
    } else {
      usage();
    }
  }

  build_pass();
  grow_table();
  printf("lanes %d, slots %d, words %d a pass, entries %d, writes %d, gaps %d, mutant %s\n",
         lanes, slots_per_pass, PASS_WORDS, entries, writes, gaps,
         mutant == MUTANT_RESERVE_ALL ? "reserve-all" : mutant == MUTANT_BANK_2_TAKEN ? "bank-2-taken" : "none");
  printf("delays    deepest  queue  first  closed  states\n");

  // Delay sets
  // A delay common to all four streams only shifts time, so the smallest delay is 0.
  for (int code = 0; code < 1 << (4 * CORS); code++) {
    struct result result;
    int lowest = MAX_DELAY, highest = 0;
    char closed[16];

    for (int k = 0; k < CORS; k++) {
      delay[k] = have_delays ? given[k] : code >> (4 * k) & 15;
      if (delay[k] < lowest)
        lowest = delay[k];
      if (delay[k] > highest)
        highest = delay[k];
    }
    if (have_delays ? code > 0 : lowest != 0 || highest > spread)
      continue;

    search(&result);
    sets++;
    if (result.overflow)
      strcpy(closed, "-");
    else
      snprintf(closed, sizeof closed, "%d", result.levels);
    printf("%d,%d,%d,%d   %7d  %5d  %5d  %6s  %6zu\n", delay[0], delay[1], delay[2], delay[3],
           result.deepest, result.queue, result.cycle, closed, result.states);
    if (result.overflow) {
      overflows++;
      printf("overflow at delays %d,%d,%d,%d: queue %d takes %d words with %d entries in cycle %d\n",
             delay[0], delay[1], delay[2], delay[3], result.queue, result.deepest, entries, result.cycle);
      print_trace(&result);
    }
    if (result.deepest > worst.deepest) {
      worst = result;
      memcpy(worst_delay, delay, sizeof worst_delay);
    }
  }

  printf("worst: %d of %d entries, queue %d at delays %d,%d,%d,%d, in %d delay sets\n", worst.deepest,
         entries, worst.queue, worst_delay[0], worst_delay[1], worst_delay[2], worst_delay[3], sets);
  if (overflows) {
    printf("result: a queue overflows in %d of %d delay sets\n", overflows, sets);
    return 1;
  }
  printf("result: no queue exceeds %d entries\n", entries);
  return 0;
}
